Runs
====

Released designs are rebuilt from their release commits, release 1.2 by ``make release-1.2``
and signed off by ``make signoff``, release 1.1 by ``make release-1.1`` and
``make signoff-release-1.1``. Runs of a release name the commit whose sources they built.

One row for each run that decided something. Slack is at SS, area is the standard cells
without taps and fill, and overflow counts global route tracks over the reserved capacity.
Rows that name the lane are the lane's own level, ``dnr_lane``. Rows
that name 666.6 ps give slack at that period; the sign-off rows among them ran the slack check
alone, and their hold figure is at FF.

====================================  ==========  ========  ========  =======  ========  =======  =========  ====================================
Run                                   Stage       WNS ps    TNS ps    Hold ps  Overflow  Markers  Area um2   Record
====================================  ==========  ========  ========  =======  ========  =======  =========  ====================================
Scratch netlist, first route          route       none      none      none     35        814      23,427     ``layout_line_buffer_grid.rst``
Scratch netlist, line buffer on grid  route       -77.1     -19,107   -1.0     35        0        23,427     ``layout_line_buffer_grid.rst``
First netlist, placement only         place       -183.3    -73,428   -9.5     none      none     27,763     ``layout_first_netlist.rst``
First netlist, setup repair placed    route       -48.0     -506      4.6      504       0        29,168     ``layout_first_netlist.rst``
Store channels at half density        place       -554.7    -69,203   -11.7    no route  none     none       ``layout_first_netlist.rst``
Two lanes, routed ECO                 final       +0.6      0         15.0     1,377     0        25,873     ``layout_two_lanes.rst``
Two lanes, macro clocks balanced      final       +5.5      0         8.1      0         0        24,505     ``layout_two_lanes.rst``
Two lanes, clock gates, synthesis     synth       none      none      none     none      none     none       ``lanes_choice.rst``
Own checks and CI, fresh clone        final       none      none      none     none      none     none       ``own_checks_first.rst``
Power grid, 2 um mesh and bump pads   final       +17.7     0         8.4      0         0        24,861     ``layout_power_grid.rst``
First whole sign-off, old grid        sign-off    +28.5     0         5.4      0         0        24,629     ``signoff_first_full.rst``
Late gated branches resized (trial)   final       +25.2     0         8.9      0         0        24,864     ``layout_clock_skew.rst``
Second whole sign-off, new grid       sign-off    +26.4     0         8.4      0         0        24,813     ``signoff_second_full.rst``
Tree on extraction estimates          final       +38.7     0         9.8      0         0        24,840     ``layout_clock_skew.rst``
Bench records renewed                 bench       none      none      none     none      none     none       ``bench_records.rst``
Closing whole sign-off                sign-off    +35.0     0         9.2      0         0        24,840     ``signoff_closing.rst``
Release 1.0, release bars             sign-off    +35.0     0         9.2      0         0        24,840     ``release_1_0.rst``
Liberty models against flat timing    views       none      none      none     none      none     none       ``views_liberty_check.rst``
666.6 ps, first flow                  cts         +1.9      0         8.0      none      none     24,887     ``layout_grade_1500.rst``
666.6 ps, macro clock balance fixed   sign-off    +17.0     0         8.1      0         0        25,247     ``layout_grade_1500.rst``
666.6 ps, scan chains by leaf         sign-off    +21.5     0         7.5      1         0        24,164     ``layout_hold_buffers.rst``
666.6 ps, hold with 10 ps margin      sign-off    +22.1     0         12.0     0         0        24,231     ``layout_grade_1500.rst``
Whole sign-off at 709.2 ps, 655e24f   sign-off    +64.7     0         12.0     0         0        24,231     ``release_1_1.rst``
Whole sign-off at 666.6 ps, 655e24f   sign-off    +22.1     0         12.0     0         0        24,231     ``release_1_1.rst``
Release 1.1, 709.2 ps, release bars   sign-off    +64.7     0         12.0     0         0        24,231     ``release_1_1.rst``
Release 1.1, 666.6 ps, release bars   sign-off    +22.1     0         12.0     0         0        24,231     ``release_1_1.rst``
ECO 1, cells at the mean of pins      route       -389.9    none      -32.2    none      0        none       ``eco1_stripe_statistics.rst``
ECO 1, placer and segmented sums      eco         +17.5     0         12.2     none      0        none       ``eco1_stripe_statistics.rst``
ECO 1, first whole sign-off 709.2 ps  sign-off    +64.6     0         12.0     0         0        24,361     ``eco1_stripe_statistics.rst``
ECO 1, ICGx4, 709.2 ps, 67b8b25       sign-off    +64.1     0         12.0     0         0        24,357     ``release_1_2.rst``
ECO 1, ICGx4, 666.6 ps, stopped       sign-off    +21.5     0         12.0     0         0        24,357     ``release_1_2.rst``
ECO 1, ICGx4, 666.6 ps, c160c26       sign-off    +21.5     0         12.0     0         0        24,357     ``release_1_2.rst``
Release 1.2, 709.2 ps, release bars   sign-off    +64.1     0         12.0     0         0        24,357     ``release_1_2.rst``
Release 1.2, 666.6 ps, release bars   sign-off    +21.5     0         12.0     0         0        24,357     ``release_1_2.rst``
Lane, first grid and tree             sign-off    +36.1     0         12.0     0         0        4,299      ``lane_first_pass.rst``
Lane, M5 at 2.7 um, sink clusters     sign-off    +37.2     0         11.8     0         0        4,292      ``lane_first_pass.rst``
Lane, whole sign-off, retimed list    sign-off    +37.2     0         11.8     0         0        4,292      ``lane_first_pass.rst``
Lane, inverse registers packed        final       +35.8     0         12.4     0         0        4,301      ``lane_register_check.rst``
dnr3 trial synthesis, lanes boxed     synth       none      none      none     none      none     12,145     ``dnr3_trial_floorplan.rst``
dnr3 lanes apart, placeholder lane    place       -199.1    -53,563   -3.6     24,462    none     14,538     ``dnr3_trial_floorplan.rst``
dnr3 store channel, placeholder       place       -156.3    -31,764   -1.5     0         none     14,502     ``dnr3_trial_floorplan.rst``
dnr3 no north gap, placeholder        place       -533.7    -128,979  -2.8     2,625     none     14,466     ``dnr3_trial_floorplan.rst``
dnr3 lanes apart, first outline       place       -127.4    -39,515   -1.6     1,425     none     17,260     ``dnr3_trial_floorplan.rst``
dnr3 store channel, first outline     place       -76.8     -18,060   -1.5     16        none     17,131     ``dnr3_trial_floorplan.rst``
dnr3 lanes apart                      place       -62.4     -5,053    -2.3     5         none     17,018     ``dnr3_trial_floorplan.rst``
dnr3 store channel                    place       -37.8     -4,319    -1.4     5         none     17,045     ``dnr3_trial_floorplan.rst``
dnr3 store channel, seed 7            place       -239.4    -56,676   -1.0     4         none     16,225     ``dnr3_trial_floorplan.rst``
dnr3 store channel, seed 3            place       -338.7    -80,397   -0.9     11        none     16,434     ``dnr3_trial_floorplan.rst``
Bench at three lanes                  bench       none      none      none     none      none     none       ``bench_three_lanes.rst``
dnr3 fill a cycle ahead, 7125f40      place       -172.5    -7,807    -1.7     4         none     17,444     ``dnr3_rtl_paths.rst``
dnr3 fill a cycle ahead, seed 7       place       -198.9    -8,696    -1.4     18        none     16,778     ``dnr3_rtl_paths.rst``
dnr3 fill a cycle ahead, seed 3       place       -63.7     -1,975    -1.7     37        none     17,598     ``dnr3_rtl_paths.rst``
dnr3 store queues fixed, df18975      place       -181.3    -1,344    -1.6     18        none     17,168     ``dnr3_rtl_paths.rst``
dnr3 store queues fixed, seed 7       place       -84.4     -810      -1.7     3         none     17,133     ``dnr3_rtl_paths.rst``
dnr3 store queues fixed, seed 3       place       -42.3     -1,122    -0.8     24        none     17,267     ``dnr3_rtl_paths.rst``
dnr3 flush pops local, e624941        place       -187.1    -3,062    -1.3     21        none     17,338     ``dnr3_rtl_paths.rst``
dnr3 flush pops local, seed 7         place       -88.6     -316      -1.8     2         none     17,053     ``dnr3_rtl_paths.rst``
dnr3 flush pops local, seed 3         place       -48.1     -624      -1.6     5         none     17,307     ``dnr3_rtl_paths.rst``
dnr3 flush select one-hot, 5a90ca0    place       -46.4     -88.5     -1.4     1         none     17,365     ``dnr3_rtl_paths.rst``
dnr3 flush select one-hot, seed 7     place       -336.1    -42,626   -1.9     15        none     16,572     ``dnr3_rtl_paths.rst``
dnr3 flush select one-hot, seed 3     place       -200.3    -2,720    -3.2     3         none     17,023     ``dnr3_rtl_paths.rst``
dnr3 pins west of column, 61239b5     place       -71.9     -631.5    -1.7     3         none     17,162     ``dnr3_placement_seeds.rst``
dnr3 pins west of column, seed 7      place       -22.5     -40.1     -3.0     7         none     17,414     ``dnr3_placement_seeds.rst``
dnr3 pins west of column, seed 3      place       -32.6     -319.9    -1.7     6         none     17,304     ``dnr3_placement_seeds.rst``
dnr3 handshakes south, 52c195a        place       0.0       0.0       -1.7     2         none     17,267     ``dnr3_placement_seeds.rst``
dnr3 handshakes south, seed 7         place       -53.8     -507.8    -3.3     35        none     17,341     ``dnr3_placement_seeds.rst``
dnr3 handshakes south, seed 3         place       -9.3      -9.3      -0.8     0         none     17,258     ``dnr3_placement_seeds.rst``
dnr3 density 0.75, 8a786d0            place       0.0       0.0       -2.6     6         none     17,279     ``dnr3_placement_seeds.rst``
dnr3 density 0.75, seed 7             place       -22.8     -61.3     -1.5     0         none     17,141     ``dnr3_placement_seeds.rst``
dnr3 density 0.75, seed 3             place       0.0       0.0       -2.3     5         none     17,316     ``dnr3_placement_seeds.rst``
dnr3 own checks, both levels          own checks  -214.6    -51,255   +6.9     7         0        17,576     ``dnr3_own_checks.rst``
dnr3 own checks, clock island         own checks  -181.6    -34,548   +4.2     83        0        17,875     ``dnr3_own_checks.rst``
dnr3 first pass, routed ECO           final       -222.0    -56,605   +7.9     7         0        17,576     ``dnr3_first_pass.rst``
dnr3 first pass, whole sign-off       sign-off    -210.0    -43,930   +6.8     7         0        17,576     ``dnr3_first_pass.rst``
dnr3 clock island, routed ECO         final       -173.1    -36,424   +4.6     83        0        17,875     ``dnr3_first_pass.rst``
dnr3 clock island, timing sign-off    sign-off    -181.5    -27,230   +4.2     83        0        17,875     ``dnr3_first_pass.rst``
dnr3 second pass, routed ECO          final       0.0       0         +10.1    10        0        17,485     ``dnr3_second_pass.rst``
dnr3 second pass, timing sign-off     sign-off    +20.3     0         +9.4     10        0        17,485     ``dnr3_second_pass.rst``
Lane, whole sign-off, record          sign-off    +37.2     0         11.8     0         0        4,292      ``dnr3_second_pass.rst``
dnr3 own checks, second pass          own checks  +19.5     0         +9.4     10        0        17,485     ``dnr3_second_pass.rst``
dnr3 both rows parked, 00a9565        final       -120.1    -3,752    +10.2    none      0        17,572     ``dnr3_third_pass.rst``
dnr3 output end by the pins, 66930b8  final       0.0       0         +10.0    17        0        none       ``dnr3_third_pass.rst``
dnr3 16-word gearbox, b1fdce4         grt         -85.7     none      +6.1     none      none     none       ``dnr3_third_pass.rst``
Lane 183.600 um, a22c737              final       0.0       0         +12.3    0         0        4,299      ``dnr3_third_pass.rst``
dnr3 third pass, a5b615f              final       -1.6      -1.6      +10.2    43        0        17,932     ``dnr3_third_pass.rst``
Lane, whole sign-off, third pass      sign-off    +38.9     0         11.2     0         0        4,299      ``dnr3_third_pass.rst``
dnr3 third pass, whole sign-off       sign-off    +83.0     0         +10.0    43        4        17,932     ``dnr3_third_pass.rst``
dnr3 own checks, third pass           own checks  -6.1      -11.6     +8.7     43        0        17,932     ``dnr3_third_pass.rst``
dnr3 lane segments first in chains    final       -126.9    -5,788    +10.1    16        0        17,583     ``dnr3_scan_chains.rst``
Lane at four threads                  final       0.0       0         +12.3    0         0        4,299      ``dnr3_drop_and_end_of_line.rst``
dnr3 M5 at 2.7 um, pins from M5       final       -16.0     -45.7     +10.1    61        0        18,017     ``dnr3_drop_and_end_of_line.rst``
dnr3 FIFO path, first layout          grt         -42.5     -408.6    +10.0    7         none     18,224     ``dnr3_fourth_pass.rst``
dnr3 two-register return, 9ee79d8     grt         -137.8    -13,291   +6.3     110       none     18,068     ``dnr3_fourth_pass.rst``
dnr3 band with its gates, 9b10b16     place       -206.2    -1,749    -1.9     none      none     17,846     ``dnr3_fourth_pass.rst``
Lane, fourth pass, f3e5d56            final       0.0       0         +12.1    0         0        4,317      ``dnr3_fourth_pass.rst``
Lane, whole sign-off, fourth pass     sign-off    +41.6     0         +11.3    0         0        4,317      ``dnr3_fourth_pass.rst``
dnr3 trial outline, 61882e2           final       0.0       0         +10.2    36        0        18,195     ``dnr3_fourth_pass.rst``
dnr3 M5 at 2.7 um on 9ee79d8          route       -47.9     -289.7    +8.6     54        none     18,223     ``dnr3_fourth_pass.rst``
dnr3 clock buffers between straps     final       -8.6      -11.0     +10.1    40        0        18,030     ``dnr3_fourth_pass.rst``
dnr3 fourth pass, fbb285e             final       0.0       0         +10.1    5         0        18,390     ``dnr3_fourth_pass.rst``
dnr3 fourth pass, whole sign-off      sign-off    +21.5     0         +8.9     5         0        18,390     ``dnr3_fourth_pass.rst``
dnr3 own checks, fourth pass          own checks  +22.3     0         +8.8     5         0        18,390     ``dnr3_fourth_pass.rst``
dnr3 rail-end straps, tree, e1c8e74   final       0.0       0         +10.1    8         0        18,359     ``dnr3_fifth_pass_layout.rst``
dnr3 live straps only, 67bf010        grt         -34.8     -1,042    +9.8     18        none     18,565     ``dnr3_fifth_pass_layout.rst``
dnr3 word release, 3db684e            grt         -58.0     -7,884    +2.0     17        none     18,621     ``dnr3_fifth_pass.rst``
dnr3 owed count, 9feb857              grt         -101.1    none      +2.3     13        none     none       ``dnr3_fifth_pass.rst``
dnr3 tree of e1c8e74, 943da2a         eco         -185.1    -4,969    +10.1    9         0        none       ``dnr3_fifth_pass.rst``
dnr3 tree of e1c8e74, 28be259         final       -50.6     none      +10.1    13        0        none       ``dnr3_fifth_pass.rst``
dnr3 fourth pass's tree, 28be259      eco         -52.1     none      +7.3     10        0        none       ``dnr3_fifth_pass.rst``
dnr3 tree of e1c8e74, d418c52         final       -60.8     -6,422    +10.1    21        0        18,441     ``dnr3_fifth_pass.rst``
dnr3 fifth pass, 31ddbf9              final       -18.6     -249.0    +10.1    5         0        18,572     ``dnr3_fifth_pass.rst``
dnr3 one step larger, 86a8d55         final       -22.6     -438.1    +10.1    5         0        18,391     ``dnr3_fifth_pass.rst``
Lane, whole sign-off, fifth pass      sign-off    +41.6     0         +11.3    0         0        4,317      ``dnr3_fifth_pass.rst``
dnr3 fifth pass, whole sign-off       sign-off    -19.3     -246.2    +9.0     5         0        18,391     ``dnr3_fifth_pass.rst``
dnr3 own checks, fifth pass           own checks  -19.6     -216.9    -7.1     5         2        18,391     ``dnr3_fifth_pass.rst``
dnr3 registered pops, 50e356c         final       +2.7      0         +10.1    11        2        18,290     ``dnr3_sixth_pass.rst``
dnr3 island straps, 9da49cb           final       +6.6      0         +10.1    8         0        18,590     ``dnr3_sixth_pass.rst``
dnr3 gated roots, early leaves        final       -9.6      -9.6      +10.1    5         0        18,604     ``dnr3_sixth_pass.rst``
dnr3 done event, 4bc49a1              final       +3.5      0         +10.1    16        0        18,356     ``dnr3_sixth_pass.rst``
dnr3 pins' registers, 6b3acf3         final       +14.3     0         +10.1    26        0        18,494     ``dnr3_sixth_pass.rst``
dnr3 take-back at 365 ps              route       0.0       0         +10.0    17        108      none       ``dnr3_sixth_pass.rst``
dnr3 output registers, ff97216        final       +12.7     0         +10.1    15        0        18,563     ``dnr3_sixth_pass.rst``
dnr3 ff97216, whole sign-off          sign-off    +19.5     0         +8.8     15        0        18,563     ``dnr3_sixth_pass.rst``
dnr3 gates stronger, 8bf0ede          final       +18.7     0         +10.0    26        0        18,588     ``dnr3_sixth_pass.rst``
dnr3 sixth pass, d235a26              final       +13.0     0         +10.1    26        0        18,508     ``dnr3_sixth_pass.rst``
Lane, whole sign-off, sixth pass      sign-off    +41.6     0         +11.3    0         0        4,317      ``dnr3_sixth_pass.rst``
dnr3 sixth pass, whole sign-off       sign-off    +17.8     0         +8.5     26        1        18,508     ``dnr3_sixth_pass.rst``
dnr3 own checks, sixth pass           own checks  +11.1     0         +5.2     26        0        18,508     ``dnr3_sixth_pass.rst``
====================================  ==========  ========  ========  =======  ========  =======  =========  ====================================
