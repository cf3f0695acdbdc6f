Top after release 1.1: router markers and the late port register
=================================================================

Release 1.1 (``runs/release_1_1.rst``) left the top with two failures that
the stage-by-stage build of the same flow (``top_route_6v``) did not have:
3 markers after the ECO stage's detailed route, and one port register
0.5 ps over the port skew bound. Both runs used 8 threads a stage, the same
inputs and the same scripts; their tree stages already differ in the
hold repair (``4_cts``: setup +22.01 / +22.04 ps, hold +3.61 / +3.49 ps),
so the layout flow does not repeat exactly at a fixed thread count, and a
margin of 1.2 ps (``top_route_6v``'s port skew) does not survive a rebuild.
Run ``top_route_8`` starts from release 1.1's ECO database
(``5_4_eco.odb``), with the tile of release 1.1.

The router's markers
--------------------

All three lie within 2 um of the north-east corner of the TSV keep-out
(160.57, 206.05 um): ``net9725`` overlaps the keep-out's routing obstruction
by a few nanometres on M2 and M3 at the corner itself, and ``net9143``
touches a VSS strap on M3 at (162.38, 206.82) um. The ECO route's last
iterations (8 to 10) could not clear them.

Attempt: a stage after the ECO route that removes the wires of the signal
nets named in the router's report, gives them new guides by an incremental
global route and routes again, for at most three rounds (run from a script that was
not committed). Its first detailed route stopped at once with DRT-1231
(a pin without access point, ``u_collector.u_abort_count.high_q[13]/SE``,
on a net that was not touched). The stage's retry, which removes that net's
wires too, found no pin name in the router's error, which carries only the
code; reading the pin from the stage's log fixed the retry, and that fix is
kept in the ECO route (5210a2a). The route that followed rerouted every net,
as the ECO route does (``top_route_5.rst``): 14,576 markers in its first
iteration and 29 after its tenth, 16 of them again within 2 um of the
keep-out's corner and 11 on clock nets against the supply straps on M1 and
M2. The second round would have rerouted every net once more, so the run
was stopped after about 55 minutes, and the stage was removed from the
flow.

Cause, not yet fixed: the keep-out's corner is where the north-south and
east-west nets that pass the keep-out meet the supply straps that end at
its edge, and the detailed router, which routes every net again in any ECO,
leaves its last markers there. The next layout should give the keep-out's
routing obstruction a margin of a few tracks beyond the placement blockage
and end its edges on the track grid, and judge the corner at global route;
that needs a new top run from the floorplan.

The late port register
----------------------

``u_settings.commit_last_q`` (the head of scan chain 17) sits on
``clkbuf_leaf_82_core_clk_regs``, a ``BUFx8`` whose 12 fF net also clocks
``u_settings.commit_level_q``, ``u_result_stage_5.last_q`` and a dummy load,
and whose input slew is 59 ps from a ``BUFx12f`` driving nine loads. The
leaf buffer takes 84 ps at SS, the slowest stage of the path. The tree
stage had found no earlier net within reach for it (+27.2 ps at
placement), and routing left it at +47.6 ps in sign-off.

Fix (5210a2a): the Vt stage on the routed database now first trims port
registers that stand more than 40 ps after the mean of their clock's port
registers: the buffers ahead of each, leaf first, go to super-low Vt (the
flavours share their layout, so no wire changes), and a swap stays only if
the register moves earlier, the clock's worst offset does not grow and hold
keeps its floor. On release 1.1's database the stage counted 554 core_clk
port registers (sign-off counts 552), found ``commit_last_q`` at +47.0 ps,
and swapped the one leaf buffer: +34.9 ps. The setup swaps that follow were
the same 84 cells as in release 1.1 (flow's timer: setup +18.0 ps, hold
+2.5 ps).

Sign-off
--------

Whole ``signoff run signoff/vbs_top.toml -D top=build/vbs_top_r8`` (-j 12):
**FAIL**, 27 groups passed; failed: routing and lvs, on the same 3 markers
and the same short as release 1.1, since the Vt stage keeps every wire;
open: levels. ``clocks`` passes: port skew 36.2 ps at SS against 47.15 ps
(release 1.1: 47.6 ps), clock skew 99.7 ps. Setup +13.4 ps at SS, hold
+12.9 / +11.4 / +2.5 ps at SS / TT / FF, static IR drop 1.54%, power 236.0
mW and DRC on the deck's 320 windows as in release 1.1.

Own checks
----------

The clock report on ``top_route_8`` reads, at SS, the ``core_clk``
registers -18.1 ps, ``cfg_clk`` +20.2 ps and the SRAM clock pins -23.6 ps
from the tiles' 528.1 ps, with a spread of 109.4 ps (over 100); at FF the
``core_clk`` registers sit -34.9 ps from the tiles' 334.6 ps (over 30). The
spread is release 1.1's: the trimmed leaf holds three of 2,585 registers.
The other own checks were not run on ``top_route_8``; its netlist differs
from release 1.1's only in the flavour of 85 cells.
