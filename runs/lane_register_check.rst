Lane register check without the retimed list
============================================

The lane's sign-off configuration listed ``u_inv_transpose.*`` under ``[[retimed]]`` after its
first whole run failed the register check (record *Lane, first pass*). This record holds why the
check failed and what replaced the entry. "Before" is the build of commit 41754e5, "after" is
commit ca23e52. Both were built with ``make final LEVEL=dnr_lane PNR_THREADS=4``, and the check
ran alone (``--only rtl``) on a copy of the configuration without the entry.

Cause
-----

Before, the check failed as in the first pass::

    FAIL  rtl          4 of 5 items passed, 155 s
            fail registers: 128 of 4003 registers' next states differ from the RTL: u_inv_transpose.out_data[0], ...
            note: 1150 registers of the RTL have no partner: u_inv_col.even_sum_q[31], u_inv_col.even_sum_q[28], ...
            note: 1153 registers of the final netlist have no partner: u_inv_col.even_carry_q[1][19], ...

The output registers are built as the RTL has them in both netlists. ``out_data[0]`` takes
``entry[0][0][0]`` through an inverter, ``out_data[16]`` is an AO32 that selects
``entry[1][0][0]`` or ``entry[0][1][0]`` by ``shift_left``, and the next state of ``shift_left``
is ``rst_n & (shift_left ^ last_write)``. The register record gives all 1,161 registers of the
unit as kept, so nothing was moved, joined or inverted.

The difference is in the names. Sign-off's RTL reader names the bits of an unpacked register
array by counting over the array (``u_inv_col.even_sum_q[31]``, ``u_inv_transpose.entry[7][127]``),
while synthesis names them by element (``even_sum_q[2][5]``, ``entry[7][0][15]``). Such
registers can only be paired by function. The check's ``points.txt`` shows the chain that broke:

============================================  ==========  ==============================
Registers                                     Unpaired    Read by
============================================  ==========  ==============================
``u_inv_col`` sum and carry, products 1 to 3  28          ``total_q``
``u_inv_col.total_q[1]`` to ``total_q[6]``    114         entry row 7
``u_inv_transpose.entry``                     1,008       the other entries, ``out_data``
============================================  ==========  ==============================

The 28 carry-save registers are equal to the RTL. We simulated their cones in the synthesized
netlist against a model of the carry-save trees, and all 416 sum and carry bits of the column
engine agreed over 20 random inputs (a copy with sum and carry swapped gave 400 differences).
Three more netlist registers are complements of others (``even_sum_q[1][1]`` of
``even_carry_q[1][2]``), which the RTL reader joined. Only ``entry[7][7]``, fed from
``total_q[7]``, paired. The output registers pair by name, but their next states read only
unpaired entries, so the check counted them as differing. The forward transpose has the same
names and pairs, because the forward row engine in front of it pairs.

Fix
---

The inverse engine's sum, carry and total registers are now packed arrays, which both readers
name by one count (``even_sum_q[57]``). The check pairs them by name, and the entries behind
them pair by function as in the forward transpose. The entry is gone from
``signoff/dnr_lane.toml``, and the check passes on its own::

    PASS  rtl          6 of 6 items passed, 251 s
            note: not a full proof: 125 of 15230 compare points rest on 20000 random cycles (u_inv_col.total_q[75], u_inv_row.total_q[114], u_inv_row.total_q[140] and 122 more)

The random cycles cover 1 bit of the column engine's ``total_q``, 28 of the row engine's and 96
of ``u_weight.out_wx``. ``make equiv equiv-layout LEVEL=dnr_lane`` proved the synthesized and
routed netlists equal to the RTL, and the bench through the top level passed with its earlier
figures (throughput 100.69%, window latency 44 cycles).

==========================================  ==============  ==============
Figure                                      Before          After
==========================================  ==============  ==============
Register check without ``[[retimed]]``      FAIL (128)      PASS
Undecided points in ``points.txt``          263             125
Synthesized cells (flops)                   23,972 (5,017)  24,149 (5,017)
Final cells                                 26,272          26,526
Standard cell area                          4,291.9 um2     4,300.8 um2
SLVT share                                  9.7%            11.0%
Setup worst slack at SS, final report       +35.2 ps        +35.8 ps
Hold worst slack, final report              +12.3 ps        +12.4 ps
==========================================  ==============  ==============

Not run
-------

The lane's whole sign-off and its record row have not run on the new layout, nor gatesim or the
mutants. The top level still holds the lane's views of the earlier pass. The transposes' entry
arrays, the forward engines' partial sums and the row engine's ``result_q`` are still unpacked
and pair by function only, which passes today.
