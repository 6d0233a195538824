Top level, lane segments first in their chains
==============================================

On the third pass (layout of a5b615f) sign-off's equivalence and register checks of the top
reported the 15 lane scan_in pins as different from the RTL. The RTL tied them low and the
stitching rewired them, and sign-off does not take a block's pins as inserted ports. The same
run left 156 registers of ``u_acc_tile.contrib``, which the lanes feed, undecided in the register
check. Our own flat timing also missed by 6.1 ps at SS in func mode on one path, from the output
register ``u_normalizer.m_axis_pix_tdata[0]``, which the placement region keeps by the east pins,
to ``scan_out[9]`` on the south edge. That flop happened to end chain 9 because the east strip
reaches the scan edge only above the store.

Changes
-------

The RTL now wires lane ``l``'s ``scan_in[k]`` from the top's ``scan_in[5*l + k]``. The stitching
reads that connection from the netlist, opens each such chain with the lane's segment and walks
the chain's strip from its far side back to the scan edge. Before the strips are cut, every
chain takes as its last flop the one nearest its scan_out pin that is not a reset pipeline's
first stage. The tree stage's reorder takes a chain's clock from its first flop, since the head
is now a segment. The layout's equivalence run no longer ties the lanes' scan_in pins low in its
copy of the routed netlist.

The top was laid out with ``make final LEVEL=dnr3 PNR_THREADS=4`` on this branch, then
``make equiv-layout``, ``make flat-timing``, ``make flat-scan`` and ``signoff run
signoff/dnr3.toml --only lock,design,equiv,rtl``. The lane's layout was left as it was (the make
of the top was given ``-o block-views``).

Results
-------

===========================================  =============================  ============================
Item                                         Third pass (a5b615f)           This branch
===========================================  =============================  ============================
Sign-off equiv, macro inputs                 15 lane scan_in pins differ    2,890 of 2,890 proved
Sign-off rtl, registers                      156 of 24,154 undecided        24,146 of 24,146 proved
Sign-off rtl, macro inputs                   15 lane scan_in pins differ    2,890 of 2,890 proved
Routed netlist against synthesis             equivalent                     equivalent
Model slack at scan_out[9], func SS          -6.1 ps (flat)                 +153.7 ps
Worst scan_out slack, func SS (model)        -6.1 ps (flat, scan_out[9])    +124.3 ps (scan_out[15])
End flop of chain 9 from scan_out[9]         about 310 um                   about 9 um
End flop furthest from its scan_out pin      about 310 um                   55.4 um
Worst scan_in slack, func SS (model)         not a miss                     -54.7 ps (scan_in[3])
Flat setup, func SS                          -6.1 ps                        -114.8 ps
Flow setup after the routed ECO, SS          -1.5 ps                        -126.9 ps
Scan shift over both levels, 16 chains       passes                         passes
Chain lengths, core_clk / cfg_clk            2,545 or 2,546 / 1,153         2,545 or 2,546 / 1,153
===========================================  =============================  ============================

Sign-off's own words for the three pending rows were::

    fail pending/macros: nothing fails under the pending row dnr3:equiv:macros: remove the row
    fail pending/macros: nothing fails under the pending row dnr3:rtl:macros: remove the row
    fail pending/registers: nothing fails under the pending row dnr3:rtl:registers: remove the row

The undecided registers therefore followed from the scan_in difference, and the rows are gone.

What is still open
------------------

The path from a lane's scan_in port into the lane now misses at SS. The port's budget of 320 ps
counts from the registers' mean clock arrival (about 330 ps), while the lanes' clock pins are
reached some 180 ps earlier, because each lane carries its own tree inside. That leaves about
120 ps for the 125 to 200 um from the south edge up to the lane pins, and the flat run reads::

    crossing setup into      -43.9 ps g_lane[0].u_lane func SS: scan_in[3] -> g_lane[0].u_lane/window_row[74]$_DFF_P_/SI
    crossing setup into      -17.5 ps g_lane[0].u_lane func SS: scan_in[2] -> g_lane[0].u_lane/window_row[48]$_DFF_P_/SI
    crossing setup into       -6.5 ps g_lane[1].u_lane func SS: scan_in[5] -> g_lane[1].u_lane/window_row[0]$_DFF_P_/SI

A trial moved those 15 ports to the west edge on M6, level with their lane pins, about 40 um
away. Its floorplan placed them as planned, but the tree stage stopped on a failed placement
check of ``clkbuf_0_cfg_clk``, and its worst path after repair ran from ``core_rst_n`` to
``u_window_fetch.core_done_toggle`` at -155 ps, so the trial was not kept.

The worst paths of the flat run and of the flow end at the normalizer's clock gates
(``u_normalizer.gear_used[3]`` to ``u_normalizer.clockgate$_9/ENA``, -114.8 ps flat), with
``m_axis_pix_tready`` to ``u_window_fetch.core_done_toggle`` next at -46.9 ps. These are
functional paths that the chains do not touch, but the chains' nets do take part in the
timing-driven placement that follows the stitching, and the normalizer's output end has swung
by a similar amount before (-120.1 ps in the run with both rows parked). Whether they follow
from the new chain order or from that sensitivity was not separated. The whole sign-off, the
drop and routing checks and the other own checks were not run on this layout.
