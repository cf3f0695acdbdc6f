Top on the tile of tile_route_2 with the new clock structure
============================================================

The whole top was taken again from synthesis on the views of
``tile_route_2``, with the placement of commit 8661b28 and the clock
structure of commit d2575f0 (run ``top_route_5``, 8 threads). At the time of
this record it had reached global routing. Detailed routing, the ECO stage
and sign-off followed, with the changes to the ECO stage described below.

Placement
---------

Synthesis and the floorplan repeat ``top_route_4`` (460.24 x 333.72 um, the
height set by the keep-out clearance above the lower SRAM row). Placement
moved 72 logic and tie cells out of the tile channels and all 73 registers of
the collector's output stage to 100 um from the east edge, and ended with a
setup slack of +7.0 ps at SS.

Clock trees
-----------

The 20 clock gates moved to the centre of their registers before the tree,
17 sinks lie more than 30 um from their driver and got no buffer, and the
SRAM branch was delayed by ten buffers at its root. The clock report on the
repaired tree stage, with clock wires estimated on M5:

======================== ========== ==========
group                    SS         FF
======================== ========== ==========
core_clk registers       -5.0 ps    -25.9 ps
cfg_clk registers        +0.3 ps    -2.4 ps
SRAM clock pins          -22.8 ps   -11.9 ps
register skew            87.2 ps    59.6 ps
verdict                  PASS       PASS
======================== ========== ==========

Offsets are from the tiles' late register arrival (552.7 ps at SS, 343.2 ps
at FF). Repair at the tree stage inserted 4,195 hold buffers and ended at
+10.0 ps setup and +3.5 ps hold on the placement estimate.

Global route
------------

The first global route found no overflow. Setup was +3.5 ps and hold
-71.3 ps on the global routes, at ``u_result_stage_1.data_q[60]`` among 312
endpoints. Repair inserted 95 buffers for slew, 5 for setup and 37 for hold,
which it judged met with its 10 ps margin. The final full global route then
left 215 edges of overflow (165 on M6, 31 on M4, 19 on M5; at most three
tracks on one edge), and read hold at -21.6 ps and setup at +5.3 ps on its
new routes. Its congestion report names three gcells of one track each at
about (167.0 to 168.7, 217.2 um), just beyond the keep-out's north-east
corner; the other overflowed edges were not located.

Detailed routing was started on this database although it is not free of
overflow, since no edge is over by more than three tracks.

Detailed route
--------------

The detailed route (commit 9cb993b, 8 threads, about 45 minutes beside other
runs) began with 14,454 markers in its first iteration and ended with none
after its tenth (263 after the fourth, 42 after the seventh, one after the
ninth). The antenna check found no violation, so no repair round followed.

ECO on the routed database
--------------------------

Extracted from the routed and filled database, with the tile views' early
cell delays scaled by 0.873 (commit f92a2f4), the top read setup -8.10 ps
at SS on seven endpoints, all ``u_ingest.start_q`` registers behind
``s_axis_tvalid`` (their clock 91 ps ahead of the ports' reference
register), and hold -16.44 ps on 613 endpoints (worst
``u_regs.rdata_q[4]``, then the result stage and the shift paths into the
feeders). The ECO stage first repaired slew (42 buffers), then setup (one
cell changed to super-low Vt, +6.9 ps) and then hold (129 buffers, +10.0 ps at
its margin), and placed the new cells among the locked ones. 1,812 nets
gained or lost a pin or had a cell moved, none of them a clock net.

Three ways of routing these changes were tried:

1. The changed nets' wires removed, new guides for them from an incremental
   global route, and every other net keeping its wires and guides. The
   detailed router's first iteration counted 629,000 markers at 30%, on
   untouched nets such as ``_01657_`` (a three-pin net of
   ``u_result_stage_1``). Stopped.
2. As 1, with the untouched nets' guides removed: the same 629,000 markers at
   30%. Stopped. The router evidently does not keep a routed net's wires
   when it routes around them; the mechanism inside it was not found.
3. As 2, but only the untouched clock nets (433) keeping their wires, marked
   fixed and without guides, and every other signal net routed again on its
   guides, the untouched ones on the guides of the global route before the
   detailed route. The first iteration ran normally (3,904 markers at 20%)
   but ended with DRT-0206: the connectivity of 25 of the fixed clock nets
   was broken.

The stage now routes every signal net again on its guides, clock nets
included, the untouched ones on their earlier guides and the changed ones on
new guides (commits ef05bf8 and 4230ee9, the latter splitting it into a
repair stage with its own database and a route stage). On this run the
route was taken from the database that the repair of attempt 3's session
had written, after every signal wire had been removed, since the route's
session of that attempt had stopped on a Tcl error after routing. Its first
iteration counted 15,543 markers and its tenth none, with no antenna
violation. 284 of the 524 clock nets came out with other wires than before
the ECO, so routing on the same guides does not keep the clock wires.

Sign-off
--------

The final database and GDS were written from the ECO's database, and the
whole ``signoff run`` of the top was started on them (output in
``build/signoff/vbs_top_r5``). Beside it stands release 1.0, whose ECO ran a
new global route of every net. Up to the ECO both runs used the same scripts
on the same inputs; their detailed routes counted the same markers in every
iteration and their extracted databases read the same slack before the ECO
(-8.10 ps setup, -16.44 ps hold), so they differ in the ECO stage and in the
tile views' early scaling:

============================== ===================== =====================
figure                         ``release_1_0``       ``top_route_5``
============================== ===================== =====================
setup, SS                      -82.0 ps (20)         -18.3 ps (11)
hold, SS / TT / FF             -19.2 / -22.5 / -37.7 -4.7 / met / -28.8
hold endpoints missed, FF      252                   6
pins over the slew limit, SS   35 (worst 425 ps)     18 (worst 373 ps)
port skew, SS / TT / FF        77.0 / 55.4 / met     60.7 / 53.7 / 48.9 ps
port registers over 47.15 ps   1 (SS)                8 (SS), 7 (TT), 1 (FF)
clock report, SS: spread       125.5 ps              102.2 ps
clock report, SS: cfg_clk      +30.0 ps              +33.1 ps
detailed route markers at end  35                    0
============================== ===================== =====================

The setup miss is now ``s_axil_araddr[7]`` to ``u_regs.rdata_q[18]``, the
hold misses at FF the SRAM address inputs (``u_ingest.addr_north_q[5]`` to
``u_sram_2_0`` ``addr_in[5]``, -28.8 ps) and at SS the stream inputs into
``u_ingest.low_q``. The worst port-skew register is
``u_settings.commit_last_q`` (532.7 ps against a mean of 472.0 ps at SS).
The groups size, placement, design, structure, equiv, parasitics, corners,
crossings, grid, exceptions, constrained, sdc, macros, bench, power, rtl,
gatesim and coverage pass, and so do routing (no marker) and LVS (no short
or open), which release 1.0 failed, and static IR drop. DRC had not finished
when this record was written. The sign-off times the tiles by their Liberty
views, as the flow does before its scaling, so its hold figures at the tile
outputs do not include the 8 ps that flat timing adds there.

Own checks on the routed top: channels hold no logic or tie cell,
utilization 55.0% and SLVT 0.1% pass; the output-stage rule fails on the
clock gate ``u_collector.u_skid_gate`` at 118.0 um, since this run's tree
stage predates commit 56fe2db; the clock report fails at SS on the spread
(102.2 ps against 100) and the ``cfg_clk`` offset (+33.1 ps against 30), and
passes the tile.

Flat timing of both routed levels at SS (``scripts/flat_timing.tcl``, run
by hand into ``build/flat_r5``; its summary had not been written when this
record was) lists 11 setup violators, all ``u_regs.rdata_q`` from the
``s_axil`` read address (worst -18.28 ps, as in sign-off), and 5 hold
violators, four stream inputs into ``u_ingest.low_q`` (worst -2.31 ps) and
the shift path into ``g_feeder[6].u_feeder.select_1_q[2]`` (-0.89 ps).
Release 1.0 read -91.4 ps setup and -18.7 ps hold there. FF had not run.
