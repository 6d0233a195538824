// Reference arithmetic, stimulus generation and stripe bookkeeping for the top-level testbench
package dnr_tb_pkg;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_WIDTH = 12'h004;
  localparam logic [11:0] ADDR_HEIGHT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_STALL_CYCLES = 12'h018;
  localparam logic [11:0] ADDR_MAX_LATENCY = 12'h01C;
  localparam logic [11:0] ADDR_STRIPE_COUNT = 12'h020;
  localparam logic [11:0] ADDR_AC_SURVIVORS = 12'h024;
  localparam logic [11:0] ADDR_FLAT_WINDOWS = 12'h028;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h100;

  localparam int WIDTH_RESET = 768;
  localparam int HEIGHT_RESET = 1080;

  // Core cycles from the first cfg edge that samples cfg_rst_n low until the registers surely hold their
  // reset values (two pipeline flops and the register, two core cycles each)
  localparam int RESET_ACTS = 6;

  // HEVC 8-point basis, row k is frequency k
  localparam int BASIS[8][8] = '{
    '{64, 64, 64, 64, 64, 64, 64, 64},
    '{89, 75, 50, 18, -18, -50, -75, -89},
    '{83, 36, -36, -83, -83, -36, 36, 83},
    '{75, -18, -89, -50, 50, 89, 18, -75},
    '{64, -64, -64, 64, 64, -64, -64, 64},
    '{50, -89, 18, 75, -75, -18, 89, -50},
    '{36, -83, 83, -36, -36, 83, -83, 36},
    '{18, -50, 75, -89, 89, -75, 50, -18}
  };

  // bench-wide error count, read by the top before it prints its verdict
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR %s", message);
    if (errors == 30) $display("ERROR further errors are counted but not printed");
  endfunction

  // xorshift64*, so that a seed gives the same stimulus in every simulator
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return int'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    // uniform in low..high
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    // true with a chance of percent in 100
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  function automatic int saturate_qp(int value);
    return value > 63 ? 63 : value;
  endfunction

  function automatic int clip16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // Transform one 8x8 window, threshold it and give back its samples, weight and surviving AC count
  function automatic void window_result(input int block[8][8], input int threshold, output int recon[8][8],
                                        output int weight, output int count);
    int rows[8][8];
    int coef[8][8];
    int inter[8][8];
    longint sum;

    // forward rows, shift 4
    for (int r = 0; r < 8; r++) begin
      for (int k = 0; k < 8; k++) begin
        sum = 0;
        for (int c = 0; c < 8; c++) sum += BASIS[k][c] * block[r][c];
        rows[r][k] = int'((sum + 8) >>> 4);
        assert (rows[r][k] >= -32768 && rows[r][k] <= 32767)
        else $error("first-stage coefficient %0d is outside 16 bits", rows[r][k]);
      end
    end

    // forward columns, shift 9, coef[v][u]
    for (int u = 0; u < 8; u++) begin
      for (int v = 0; v < 8; v++) begin
        sum = 0;
        for (int r = 0; r < 8; r++) sum += BASIS[v][r] * rows[r][u];
        coef[v][u] = int'((sum + 256) >>> 9);
        assert (coef[v][u] >= -32768 && coef[v][u] <= 32767)
        else $error("coefficient %0d is outside 16 bits", coef[v][u]);
      end
    end

    // threshold the AC coefficients and count what is left
    count = 0;
    for (int v = 0; v < 8; v++) begin
      for (int u = 0; u < 8; u++) begin
        if (v != 0 || u != 0) begin
          if ((coef[v][u] < 0 ? -coef[v][u] : coef[v][u]) < threshold) coef[v][u] = 0;
          if (coef[v][u] != 0) count++;
        end
      end
    end
    weight = 64 / (1 + count);

    // inverse columns, shift 7 and clip
    for (int u = 0; u < 8; u++) begin
      for (int r = 0; r < 8; r++) begin
        sum = 0;
        for (int v = 0; v < 8; v++) sum += BASIS[v][r] * coef[v][u];
        inter[r][u] = clip16((sum + 64) >>> 7);
      end
    end

    // inverse rows, shift 10
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        sum = 0;
        for (int u = 0; u < 8; u++) sum += BASIS[u][c] * inter[r][u];
        recon[r][c] = int'((sum + 512) >>> 10);
        assert (recon[r][c] >= -4096 && recon[r][c] <= 4095)
        else $error("reconstructed sample %0d is outside 13 bits", recon[r][c]);
      end
    end
  endfunction

  // y = clip(floor((2S + Sw) / (2Sw)), 0, 1023)
  function automatic int normalize(longint weighted, longint weights);
    longint numerator;
    longint denominator;
    longint quotient;
    numerator = 2 * weighted + weights;
    denominator = 2 * weights;
    quotient = numerator / denominator;
    if (numerator < 0 && quotient * denominator != numerator) quotient -= 1;
    if (quotient < 0) return 0;
    if (quotient > 1023) return 1023;
    return int'(quotient);
  endfunction


  // Register contents as software sees them
  class Config;
    logic [31:0] ctrl;
    logic [31:0] width;
    logic [31:0] height;
    logic [31:0] irq_enable;
    logic [31:0] thresholds[64];

    function new();
      clear();
    endfunction

    function void clear();
      ctrl = 0;
      width = WIDTH_RESET;
      height = HEIGHT_RESET;
      irq_enable = 0;
      foreach (thresholds[i]) thresholds[i] = 0;
    endfunction

    function Config copy();
      Config other;
      other = new();
      other.ctrl = ctrl;
      other.width = width;
      other.height = height;
      other.irq_enable = irq_enable;
      other.thresholds = thresholds;
      return other;
    endfunction

    static function logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobes, logic [31:0] mask);
      logic [31:0] bytes;
      for (int i = 0; i < 4; i++) bytes[8*i+:8] = {8{strobes[i]}};
      return ((old & ~bytes) | (data & bytes)) & mask;
    endfunction

    function void write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
      case (address)
        ADDR_CTRL: ctrl = merge(ctrl, data, strobes, 32'h1);
        ADDR_WIDTH: width = merge(width, data, strobes, 32'h3FF);
        ADDR_HEIGHT: height = merge(height, data, strobes, 32'hFFF);
        ADDR_IRQ_ENABLE: irq_enable = merge(irq_enable, data, strobes, 32'h3);
        default: begin
          if (address >= ADDR_THRESHOLD && address < ADDR_THRESHOLD + 256 && address[1:0] == 0)
            thresholds[(address - ADDR_THRESHOLD) >> 2] =
              merge(thresholds[(address - ADDR_THRESHOLD) >> 2], data, strobes, 32'hFFFF);
        end
      endcase
    endfunction

    // readback of the registers that software owns; others answer with found = 0
    function logic [31:0] read(logic [11:0] address, output bit found);
      found = 1;
      case (address)
        ADDR_CTRL: return ctrl;
        ADDR_WIDTH: return width;
        ADDR_HEIGHT: return height;
        ADDR_IRQ_ENABLE: return irq_enable;
        default: begin
          if (address >= ADDR_THRESHOLD && address < ADDR_THRESHOLD + 256 && address[1:0] == 0)
            return thresholds[(address - ADDR_THRESHOLD) >> 2];
          found = 0;
          return 0;
        end
      endcase
    endfunction

    function int core_width();
      int value;
      value = int'(width) & ~7;
      if (value < 8) value = 8;
      if (value > 768) value = 768;
      return value;
    endfunction

    function int core_height();
      int value;
      value = int'(height) & ~7;
      return value < 8 ? 8 : value;
    endfunction

    function void table_of(output int values[64]);
      foreach (values[i]) values[i] = int'(thresholds[i]);
    endfunction
  endclass

  // A register write or a cfg reset, with the core cycles at which it was seen
  class Event;
    bit is_reset;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    longint handshake_cycle;
    longint response_cycle;

    function new(bit is_reset, logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
      this.is_reset = is_reset;
      this.address = address;
      this.data = data;
      this.strobes = strobes;
      handshake_cycle = -1;
      response_cycle = -1;
    endfunction

    // 2: has acted by core edge cycle, 1: may have, 0: has not. A write changes its register at the
    // cfg edge that sets bvalid, one cfg cycle before the bench first samples bvalid high.
    function int acted_by(longint cycle);
      if (is_reset) begin
        if (cycle >= handshake_cycle + RESET_ACTS) return 2;
        return cycle > handshake_cycle ? 1 : 0;
      end
      if (response_cycle >= 0 && response_cycle - 2 < cycle) return 2;
      return 0;
    endfunction
  endclass

  localparam int BLOCK_OFFSETS[4][2] = '{'{0, 0}, '{0, 1}, '{1, 0}, '{1, 1}};

  // One reading of a stripe: the geometry and table that the core may have captured
  class Candidate;
    int width;
    int height;
    int thresholds[64];
    int expected[];
    int ac_survivors;
    int flat_windows;
    bit data_checked;
    bit alive;
    string label;
    string miss;

    function new(int width, int height, int thresholds[64], string label);
      this.width = width;
      this.height = height;
      this.thresholds = thresholds;
      this.label = label;
      data_checked = 1;
      alive = 1;
    endfunction

    function int beats();
      return width * height / 8;
    endfunction

    // qp_rows holds each block row as the core delimits it; short rows read QP 0 past their end
    function void compute(ref int samples[$], ref int qp_rows[$][$]);
      longint weighted[];
      longint weights[];
      int block[8][8];
      int recon[8][8];
      int weight;
      int count;
      int qp;
      int threshold;
      int index;

      expected = new[width * height];
      ac_survivors = 0;
      flat_windows = 0;
      weighted = new[width * height];
      weights = new[width * height];

      for (int r0 = 0; r0 <= height - 8; r0 += 2) begin
        for (int c0 = 0; c0 <= width - 8; c0 += 2) begin
          qp = 0;
          foreach (BLOCK_OFFSETS[i]) begin
            int block_row;
            int block_column;
            int value;
            block_row = (r0 + 7 * BLOCK_OFFSETS[i][0]) >> 3;
            block_column = (c0 + 7 * BLOCK_OFFSETS[i][1]) >> 3;
            value = 0;
            if (block_row < qp_rows.size() && block_column < qp_rows[block_row].size())
              value = saturate_qp(qp_rows[block_row][block_column]);
            if (value > qp) qp = value;
          end
          threshold = thresholds[qp];

          for (int r = 0; r < 8; r++)
            for (int c = 0; c < 8; c++)
              block[r][c] = samples[(r0 + r) * width + c0 + c];
          window_result(block, threshold, recon, weight, count);
          ac_survivors += count;
          if (count == 0) flat_windows++;

          for (int r = 0; r < 8; r++) begin
            for (int c = 0; c < 8; c++) begin
              index = (r0 + r) * width + c0 + c;
              weighted[index] += longint'(weight) * recon[r][c];
              weights[index] += weight;
            end
          end
        end
      end

      for (int i = 0; i < width * height; i++) begin
        assert (weights[i] >= 1 && weights[i] <= 1024) else $error("weight sum %0d out of range", weights[i]);
        expected[i] = normalize(weighted[i], weights[i]);
      end
    endfunction
  endclass

  typedef class Figures;

  // One stripe as the bench sends it: the pixel and QP beats and the readings it may get
  class Job;
    int id;
    string name;
    int width;
    int height;
    int samples[$];
    int qp_rows[$][$];

    logic [79:0] pixel_data[$];
    bit pixel_user[$];
    bit pixel_last[$];
    int pixel_qp_needed[$];

    logic [7:0] qp_data[$];
    bit qp_user[$];
    bit qp_last[$];

    int pixel_sent;
    int qp_sent;
    bit pixel_started;
    bit qp_started;
    bit cut;
    bit expect_output;
    bit fixed_candidates;
    bit finished;
    bit lost;
    longint accepted_cycle;
    longint first_output_cycle;
    longint done_cycle;
    Candidate candidates[$];

    Figures figures;

    function new(int id, string name);
      this.id = id;
      this.name = name;
      expect_output = 1;
      accepted_cycle = -1;
      first_output_cycle = -1;
      done_cycle = -1;
    endfunction

    // pixel row r waits for every QP up to the end of block row r / 8
    function void gate_pixels();
      int total;
      int needed[$];
      total = 0;
      foreach (qp_rows[i]) begin
        total += qp_rows[i].size();
        needed.push_back(total);
      end
      foreach (pixel_qp_needed[i]) begin
        int row;
        row = (i / (width / 8)) >> 3;
        pixel_qp_needed[i] = row < needed.size() ? needed[row] : total;
      end
    endfunction

    // Beats in raster order with tlast on every row end, and QP rows sent one block row ahead
    function void build_beats(int width, int height);
      this.width = width;
      this.height = height;
      for (int row = 0; row < height; row++) begin
        for (int beat = 0; beat < width / 8; beat++) begin
          logic [79:0] data;
          for (int j = 0; j < 8; j++) data[10*j+:10] = samples[row * width + beat * 8 + j][9:0];
          pixel_data.push_back(data);
          pixel_user.push_back(row == 0 && beat == 0);
          pixel_last.push_back(beat == width / 8 - 1);
          pixel_qp_needed.push_back(((row >> 3) + 1) * (width / 8));
        end
      end
    endfunction

    function void build_qp(ref int qp_map[$]);
      int blocks_wide;
      blocks_wide = width / 8;
      qp_rows.delete();
      for (int block_row = 0; block_row < height / 8; block_row++) begin
        int row[$];
        row.delete();
        for (int block_column = 0; block_column < blocks_wide; block_column++)
          row.push_back(qp_map[block_row * blocks_wide + block_column]);
        qp_rows.push_back(row);
      end
      send_qp_rows();
    endfunction

    // QP beats from qp_rows, tuser on the first and tlast at each row end
    function void send_qp_rows();
      qp_data.delete();
      qp_user.delete();
      qp_last.delete();
      foreach (qp_rows[row]) begin
        foreach (qp_rows[row][column]) begin
          qp_data.push_back(8'(qp_rows[row][column]));
          qp_user.push_back(row == 0 && column == 0);
          qp_last.push_back(column == qp_rows[row].size() - 1);
        end
      end
      gate_pixels();
    endfunction

    function void add_candidate(int width, int height, int thresholds[64], string label);
      Candidate candidate;
      candidate = new(width, height, thresholds, label);
      candidates.push_back(candidate);
    endfunction

    function void compute();
      foreach (candidates[i]) begin
        if (candidates[i].data_checked) candidates[i].compute(samples, qp_rows);
      end
    endfunction

    // Every reading that the register log allows at the accepted first beat. Events that may or may not
    // have acted form a run after the certain ones, so each prefix of that run is one candidate.
    function void resolve(Event events[$], longint cycle);
      Config state;
      Config readings[$];
      Event answered[$];
      int index;

      // a write that never saw bvalid was abandoned by a cfg reset and changed nothing
      foreach (events[i]) if (events[i].is_reset || events[i].response_cycle >= 0) answered.push_back(events[i]);

      state = new();
      index = 0;
      while (index < answered.size() && answered[index].acted_by(cycle) == 2) begin
        if (answered[index].is_reset) state.clear();
        else state.write(answered[index].address, answered[index].data, answered[index].strobes);
        index++;
      end
      readings.push_back(state.copy());
      while (index < answered.size() && answered[index].acted_by(cycle) != 0) begin
        if (answered[index].is_reset) state.clear();
        else state.write(answered[index].address, answered[index].data, answered[index].strobes);
        readings.push_back(state.copy());
        index++;
      end

      candidates.delete();
      foreach (readings[i]) begin
        int values[64];
        bit seen;
        if (readings[i].ctrl[0] !== 1'b1) continue;
        readings[i].table_of(values);
        seen = 0;
        foreach (candidates[j]) begin
          if (candidates[j].width == readings[i].core_width() && candidates[j].height == readings[i].core_height() &&
              candidates[j].thresholds == values)
            seen = 1;
        end
        if (!seen) add_candidate(readings[i].core_width(), readings[i].core_height(), values,
                                 $sformatf("reading %0d of %0d", i + 1, readings.size()));
      end

      foreach (candidates[i]) begin
        if (candidates[i].width * candidates[i].height > samples.size())
          fail($sformatf("%s: the bench sent %0d samples, short of a %0dx%0d reading", describe(), samples.size(),
                         candidates[i].width, candidates[i].height));
      end
    endfunction

    function string describe();
      return $sformatf("job %0d (%s, %0dx%0d)", id, name, width, height);
    endfunction
  endclass

  localparam int STATISTICS_COUNT = 4;
  localparam logic [11:0] STATISTICS_ADDRESSES[STATISTICS_COUNT] = '{ADDR_STALL_CYCLES, ADDR_MAX_LATENCY,
                                                                     ADDR_AC_SURVIVORS, ADDR_FLAT_WINDOWS};
  localparam string STATISTICS_NAMES[STATISTICS_COUNT] = '{"STALL_CYCLES", "MAX_LATENCY", "AC_SURVIVORS",
                                                           "FLAT_WINDOWS"};

  function automatic int statistics_index(logic [11:0] address);
    foreach (STATISTICS_ADDRESSES[i]) if (STATISTICS_ADDRESSES[i] == address) return i;
    return -1;
  endfunction

  // What the four statistics registers hold from the core edge after update_edge on: a completed stripe's
  // figures, copied there, or the zeros of a core reset. A register may allow several values when
  // more than one reading of the stripe matched its output.
  class Figures;
    longint update_edge;
    bit certain;
    Job job;
    logic [31:0] values[STATISTICS_COUNT][$];
    bit stall_known;
    bit stall_from_model;
    bit read_seen[STATISTICS_COUNT];

    function new(longint update_edge, Job job);
      this.update_edge = update_edge;
      this.job = job;
      certain = 1;
      stall_known = 1;
      stall_from_model = 0;
      foreach (read_seen[i]) read_seen[i] = 0;
    endfunction

    function bit allows(int index, logic [31:0] data);
      foreach (values[index][i]) if (values[index][i] === data) return 1;
      return 0;
    endfunction

    function string expected(int index);
      string text;
      if (index == 0 && !stall_known) return "any figure";
      text = "";
      foreach (values[index][i]) text = {text, i == 0 ? "" : " or ", $sformatf("%0d", values[index][i])};
      return text;
    endfunction

    function string describe();
      if (job == null) return "the zeros of a core reset";
      return job.describe();
    endfunction

    function bit all_read();
      foreach (read_seen[i]) if (!read_seen[i]) return 0;
      return 1;
    endfunction
  endclass

endpackage
