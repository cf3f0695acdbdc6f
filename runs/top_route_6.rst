Top with clock gates and port registers aligned, and a corrected ECO stage
===========================================================================

The top was taken again from synthesis on the views of ``tile_route_2``
(run ``top_route_6``, commit a33fa51, 8 threads), with three changes that
answer the misses of ``top_route_5``. Synthesis, floorplan and placement
repeat that run.

Causes found on top_route_5
---------------------------

Port skew. Sign-off measures each port register against the mean clock
arrival of the top's own registers (472.0 ps at SS, midway between early
and late). The 2,585 registers sat in clumps by clock gate, from the 520
``u_collector.queue_q`` registers at 444 ps to ``u_settings.commit_last_q``
(the head of scan chain 17) at 533 ps and ``u_result_stage_5.last_q`` at
536 ps. The tree builder balances gated and free branches only coarsely.

Hold at the SRAM address inputs. The ECO's slew repair put a buffer on the
output of ``u_ingest.addr_north_q[5]``, whose load fell from 26.5 to 2.1 fF
and whose clock-to-output from 68 to 33 ps at FF. The net kept its
extracted parasitics in the ECO's session, so hold repair still saw the old
delay and left the path at +16.2 ps, where sign-off read -28.8 ps. Routing
itself moved the SRAM clock pins by at most 7 ps.

Setup on the read address. The ECO's hold repair put four hold buffers
(about 60 ps at SS) on ``u_regs.rdata_q[18]``'s input, behind the decoder of
``s_axil_araddr``, because the short branches of the same decoder missed
hold against the input's zero minimum delay. After the route the long
branch missed setup by 18.3 ps.

Slew. The 18 pins over the limit were all inputs of placement buffers on
long nets such as ``u_ingest.data_north_q[17]`` to the SRAM write data,
driven by ``BUFx3`` and ``BUFx5`` over detoured wires. ``repair_design``
judges a routed net by its placement estimate, so it found the 17
violations in a trial session and changed nothing.

Changes
-------

* After the SRAM branch, the tree stage brings every clock gate whose
  registers lie more than 16 ps early to the clock's mean by buffers ahead
  of its clock pin, one a round, and taps late gates from an earlier net
  within 40 um. Then each port register more than 12 ps from the mean gets
  a clock buffer of its own, tapped from its own leaf net or, when late,
  from a net up to two levels above it within 40 um.
* Hold repair at the tree stage and on global routes keeps 15 ps of setup
  slack (``HOLD_SETUP_MARGIN_PS``); the ECO's keeps 10 ps and its setup
  repair aims 15 ps above zero.
* The ECO stage times nets that its repairs change on placement estimates
  (``est::set_parasitics_src placement`` after reading the SPEF), and upsizes
  to ``BUFx12f`` every buffer that drives a net within 10% of the slew limit
  on the extracted wires.

Tree stage
----------

The alignment delayed one gate (``u_collector.u_queue_gate``, 520 registers,
-18.4 ps) and tapped two. Five late gates found no earlier net within
reach: ``g_feeder[6]``'s pass gate (35 registers, +40.3 ps), ``u_settings``'
live gate (+23.5 ps), ``u_ingest``'s low gate (+15.6 ps), ``g_feeder[5]``'s
pass gate and ``u_result_stage_1``'s data gate (about +15 ps). Fourteen port
registers got their own buffer, and the worst port register then read
+34.6 ps from the mean on the placement estimate.

The clock report on the repaired tree stage (``4_cts.odb``, clock wires
estimated on M5):

======================== ========== ========== ==========
group                    SS         FF         top_route_5, SS
======================== ========== ========== ==========
core_clk registers       +0.3 ps    -22.7 ps   -5.0 ps
cfg_clk registers        +0.3 ps    -2.4 ps    +0.3 ps
SRAM clock pins          -22.8 ps   -11.9 ps   -22.8 ps
register skew            108.6 ps   67.3 ps    87.2 ps
verdict                  FAIL       PASS       PASS
======================== ========== ========== ==========

The spread grew because ``g_feeder[6]``'s 35 registers, which the
alignment could not reach, now sit at 619 ps, 21 ps later than the latest
register of ``top_route_5``, while one register of ``g_feeder[5]`` stays at
510 ps. Repair at the tree stage inserted 4,231 hold buffers and ended at
+22.0 ps setup and +3.5 ps hold.

Global route
------------

Repair on the global routes inserted 247 buffers for slew and 231 for hold;
no setup violation was found. The final global route left 203 edges of
overflow (at most three tracks on one edge) and read +9.0 ps setup and
-41.3 ps hold on its new routes.

Detailed route and ECO
----------------------

The detailed route began with 14,183 markers and ended with none after its
eighth iteration. Extracted, the top read -2.9 ps setup and -36.7 ps hold
(SS and FF loaded together). The ECO stage inserted 44 buffers for slew on
71 nets, upsized 26 buffers that drive nets within 10% of the slew limit,
and inserted 474 hold buffers, and then read +14.9 ps setup and +10.0 ps
hold. Its route began with 14,975 markers and ended with none after ten
iterations; every one of the 544 clock nets came out with other wires.

Sign-off of the routed database (``build/signoff/vbs_top_r6``, stopped in
DRC once the next stage existed) passed electrical, clocks, routing, LVS,
IR drop, hold at every corner and the mutants, and missed setup at SS:

.. code-block:: text

   OPEN  slack  35 of 36 items passed
         fail setup/func/SS: -0.039908 ns (at least 0), s_axil_araddr[7] to
         u_regs.rdata_q[8]_reg/D; 12 of 10896 endpoints miss

The path is the read-address decoder of ``u_regs``: ``input11`` (``BUFx2``)
drives 25.7 fF, an ``OR4x1`` takes 184 ps and an ``OR2x2`` with 25 loads
175 ps, and the ECO's four hold buffers sit on the tail. The ECO had read
this path above its 10 ps setup margin when it inserted them, and the
route took about 50 ps from it.

Vt stage
--------

A new stage on the routed database (``flow/eco_vt_top.tcl``) extracts the
top, collects the cells of every path within 10 ps of setup and swaps each
low-Vt cell to its super-low-Vt twin, undoing a swap that lowers the worst
hold slack. The flavours share their layout, so no wire changes and the
GDS differs only in the Vt layers. On ``top_route_6`` it swapped 109 cells,
none of them a clock cell, and took setup from -41.3 to +11.9 ps with hold
at +3.0 ps. The run with this stage is ``top_route_6v``.

The first version of the stage wrote its database from the session that
had run ``extract_parasitics``. That database had lost half its wire length
(3,766,426 to 1,624,769 database units), and its sign-off failed routing
(15,703 minimum-area markers on M2 among others) and LVS (two M2 shapes
missing from the GDS), while its timing, read on the damaged wires, passed.
The extraction now runs in a session of its own, and the stage stops if the
swaps change the wire length. The figures below come from the corrected
stage.

A wider alignment (top_route_7)
-------------------------------

To bring ``g_feeder[6]``'s pass gate in, a second run (``top_route_7``,
commit f8fab98) let late gates tap nets up to three levels and 80 um away,
counted 30 ps for a buffer ahead of a gate, and treated any register 40 ps
from the mean like a port register. On the tree stage it did what it aimed
at: ``g_feeder[6]``'s gate came within 10 ps and the clock report's spread
fell to 68.7 ps at SS and 56.7 ps at FF. Routed, it did not hold:

============================== ================ ================
figure                         top_route_6      top_route_7
============================== ================ ================
spread at the tree stage, SS   108.6 ps         68.7 ps
setup before the ECO           -2.9 ps          -59.4 ps
setup after the ECO's repair   +14.9 ps         -29.5 ps
ECO route markers at the end   0                139
routed spread, SS / FF         108.8 / 68.8 ps  123.9 / 112.7 ps
============================== ================ ================

The long taps put the gated branches on wires that the estimate on M5 did
not predict, and the moved branches cost setup across the groups. The
tree stage went back to the alignment of ``top_route_6`` (commit 190da0c).

Sign-off of top_route_6v
------------------------

The whole ``signoff run`` of ``top_route_6v`` (8 threads for the layout,
``-j 11`` for the run, ``build/signoff/vbs_top_r6v``) ends OPEN with 28
groups passed and one open:

.. code-block:: text

   OPEN  levels  0 of 1 items passed
         fail vbs_tile: no run of its own has judged this GDS
   figures: ... setup_slack_ns=0.005297 hold_slack_ns=0.002951 ...
   SIGNOFF OPEN vbs_top (not signed off): 28 passed; open: levels

Its level check found no tile run for the tile GDS, whose date the stage
bookkeeping had renewed without changing it, and the tile's own run is
OPEN on its mutants in any case.

========================================= ================ ================ ================
figure                                    release_1_0      top_route_5      top_route_6v
========================================= ================ ================ ================
setup, SS                                 -82.0 ps         -18.3 ps         +5.3 ps
hold, SS / TT / FF                        -19.2 / -22.5 /  -4.7 / met /     +18.3 / +13.5 /
                                          -37.7 ps         -28.8 ps         +3.0 ps
pins over the slew limit, SS              35               18               0
port skew (limit 47.15 ps)                77.0 ps          60.7 ps          46.0 ps
routing, DRC, LVS                         fail             pass, DRC not    pass
                                                           finished
clock report spread, SS                   125.5 ps         102.2 ps         108.8 ps
flat timing, setup SS / hold FF           -91.4 ps / n/a   -18.3 ps / n/a   +0.4 / +3.0 ps
========================================= ================ ================ ================

The project's own checks on ``top_route_6v``: scan flush passes (20
chains, 56,550 flops, 3,482 shift cycles), four-state passes, utilization
(55.0%), channels, SLVT share (0.5% of the top's own cells) and the port
registers pass, with ``u_collector.u_skid_gate`` now within the output
stage. Flat timing of both routed levels passes at SS (setup +0.4 ps, hold
+19.8 ps) and FF (hold +3.0 ps), and every accumulator loop is single-cycle
with +43.1 ps setup and +38.8 ps hold at FF and no exception. The clock
report fails at SS on the spread (108.8 ps against 100 ps) and at FF on the
``core_clk`` offset (-30.6 ps against 30 ps); the Vt stage changed no clock
cell, so these are the figures of ``top_route_6``.

Not done: this layout was built stage by stage with scripts that changed
between stages (the tree stage of a33fa51, the ECO of a33fa51, the Vt stage
of a575580), and one ``make signoff`` from a clean checkout has not
rebuilt it.

Because the whole run found no tile record, it counted no tile power: its
figures give 95.1 mW and an IR drop of 0.90% (``runs/signoff.csv`` holds
that run's figures). Once the tile's own run had been repeated (OPEN on the
mutants alone, 26 groups passed, +26.8 ps setup and +3.2 ps hold as in
``tile_route_2``), ``signoff run --only levels,power,ir`` on the same top
(``build/signoff/vbs_top_r6v_power``) read 236.0 mW, 1.36% drop on VDD and
1.54% on VSS, and levels open on the tile's OPEN run.
