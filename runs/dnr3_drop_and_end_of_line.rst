Top level, static drop and M4 end-of-line markers
=================================================

The third pass of the top left two sign-off misses: 2.0078% of static drop on VDD against the
top's 2% share, and four end-of-line keep-out markers on M4 at the west edges of lanes 1 and 2.
Both were reproduced on the layout of a5b615f with ``signoff run signoff/dnr3.toml --only
lock,design,ir,routing`` (40 min on four cores)::

    FAIL drop/VDD: 2.0078 % (at most 2), 12.6 mV at clkbuf_macro44150 (30.348, 120.69)
    fail rules/Lef58EolKeepOut/M4: 4 in .../routing/violations.txt: _3915_ and inst:g_lane[1].u_lane at 39.428 165.312 um, ...

VSS passed, with its worst cell at 8.2 mV.

Static drop
-----------

The hot spot lies in the west strip, the 8.5 um of rows between the line buffer band's halo
(x 29.744) and the lane column's halo (x 38.232). The line buffer's clock buffers
(``clkbuf_macro*``) sit there, at full activity. With M5 straps at 5.4 um only one VDD strap
(x 33.21) crossed the strip, and the M8 straps over the band end at x 34.5, so the buffers at
x 30.3 hung on about 3 um of M1 and M2 rail.

The own estimate (``make ir-estimate-dnr3``) with the timer's default activity read 27.6 mV and
placed its worst cell in a store channel, far from sign-off's. Fed with sign-off's own instance
power of the same layout (lanes at 19.7 mW each), it found the same worst cell, at 13.9 mV. Over
the cells above 8 mV sign-off read 0.74 to 0.95 times the estimate on VDD (median 0.81), and
0.52 to 0.98 on VSS. With ideal M1 and M2 the buffer's drop fell by about a quarter, and by as much
with ideal M3 to M7 or with ideal M8 and M9, so no one layer holds most of it.

Trials rebuilt the grid on the routed database (``IR_REBUILD_GRID=1``) and used sign-off's
power, worst standard cell of each net in mV:

==================================  =========  =========
M5 straps                           VDD        VSS
==================================  =========  =========
5.4 um, quarter pitch (third pass)  13.9       11.0
2.7 um, quarter pitch               9.1        13.2
2.7 um, 3/8 pitch                   9.2        10.2
2.7 um, half pitch (chosen)         9.3        10.2
2.7 um, 0.6 pitch                   9.8        10.1
==================================  =========  =========

At a quarter pitch the VSS strap next to the band (x 29.835) stood in the line buffer macros'
halo and the power stage removed it, which left the clock buffers at the north end of the strip
2.7 um from the next VSS strap. From 3/8 to 0.6 of a pitch the figures barely move, and half a
pitch is in the middle of that range. Pitches of 3.24 to 4.32 um left 14.5 to 23.1 mV at the
worst cell with default activity, against 13.0 at 2.7 um.

End-of-line markers
-------------------

The four markers are two per net, at the lower and upper edges of ``scan_out[3]`` of lanes 1
and 2 (nets ``_3915_`` and ``_4088_``), from x 39.408 to 39.449. In the lane's abstract that pin
covers x 0 to 0.096, and an M4 obstruction starts 5 nm beyond its end (0.101 to 0.131, and a
stub to 0.137 on the pin's own track), inside the 0.048 um keep-out ahead of a line end. The top
wires of lanes 1 and 2 ran along M4 into the pin and left markers. Lane 0's ``scan_out[3]`` was
reached from M5 and left none. The router's checker, run by hand on the DEF over a box around
the lanes' west edges, found the same four markers in about four minutes.

The floorplan now finds every west pin of a lane whose M4 obstruction starts past the pin's end
and ends inside that keep-out, and blocks the pin's M4 track for 0.288 um west of the lane.
That gives nine pins a lane (``scan_in[0]`` to ``[4]`` and ``scan_out[0]`` to ``[3]``), which
the router now reaches from M5.

New layout
----------

``make final LEVEL=dnr3 PNR_THREADS=4`` laid the lane out again too, since the thread count is
part of every stage's hash, so the top stands on a lane layout of its own. The router ended with
no markers, and sign-off's routing check of the new layout (``--only lock,design,ir,routing``,
``build/sig-power``) found none either::

    FAIL  routing      6 of 7 items passed, 1126 s
            fail pending/rules/Lef58EolKeepOut/M4: nothing fails under the pending row dnr3:routing:rules/Lef58EolKeepOut/M4: remove the row

The row is removed. The checker run by hand over the box also showed a short between net
``_4477_`` and lane 1 at its ``in_row[6]`` pin, where the wire lands from M5 like the 79 other
such landings, and spacing markers west of x 38.4. Sign-off's own tiles report none of them, as
they reported none of the like markers that the same box showed on the third pass.

=================================  ======================  ======================
Figure                             Third pass (a5b615f)    This layout
=================================  ======================  ======================
Top cells (no fill, taps counted)  108,027                 107,859
Global route overflow              43                      61
Setup after the routed ECO, flow   -1.6 ps                 -16.0 ps
Hold after the routed ECO, flow    +10.2 ps                +10.1 ps
Sinks at SS, flow                  326.3 to 376.4 ps       329.1 to 386.8 ps
Sink skew at SS, flow              50.1 ps                 57.7 ps
Estimate, default activity         27.6 mV (4.39%)         16.6 mV (2.63%)
Estimate, sign-off power           13.9 mV on VDD          9.3 mV on VDD
=================================  ======================  ======================

The estimate on the new layout reused the third pass's instance power, and cells that it does
not list took the mean density. With the new layout's own sign-off power it reads 10.1 mV on VDD
and 9.9 mV on VSS at the worst cells. Sign-off's VDD voltage file of the new layout reads
8.57 mV (1.36%) at its worst, at clkbuf_macro44423 (30.348, 122.85). The VSS analysis and the ir
check's verdict had not finished when this record was written, so the drop row stays pending.

Not run
-------

The lane laid out at four threads has had no sign-off of its own, and the top's slack, clock,
DRC and own checks were not run on the new layout. The flow's setup after the routed ECO fell
from -1.6 to -16.0 ps at SS and its latest sink rose from 376.4 to 386.8 ps, over the 380 ps
that the tree is built for, with 57.7 ps of skew. Neither was looked into here.
