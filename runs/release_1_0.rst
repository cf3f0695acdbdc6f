Release 1.0
===========

Release 1.0 is commit 9cb993b. From a clean clone of that commit, with an
empty build folder, one ``make -j2 signoff`` built both levels from the RTL
to GDS, ran a whole ``signoff run --record`` of each level and the project's
own checks. ``make handoff`` and ``signoff run --release`` on each level
followed. The run started at 16:29 UTC on 24 December 2026 on the 15-core
machine, beside other layout runs of 8 threads.

**Neither level is signed off at release 1.0.** The tile is OPEN on its
control-logic mutant score alone. The top FAILs on routing and LVS, because
the ECO stage of that commit left markers in one spot after it routed every
net again from a new global route, and it misses setup, hold, slew and port
skew for the same reason. Commits after the release replace that ECO stage
(``top_route_5``).

Build
-----

============================== ========= ==================================
stage                          ended     figures
============================== ========= ==================================
tile synthesis to placement    16:34     42,299 cells, as ``tile_route_2``
tile tree, routes, GDS, views  17:10     detailed route 26 minutes
top synthesis to placement     17:14
top trees                      17:17
top global route with repair   17:39
top detailed route             18:48     beside two other routes of 8 threads
top ECO (full reroute)         20:09     35 markers left after its tenth iteration
top final, GDS                 20:10
============================== ========= ==================================

The tile repeats ``tile_route_2`` exactly: the same cell count, setup
+26.8 ps at SS and hold +3.2 ps at FF, so its layout flow is repeatable at
a fixed thread count.

Sign-off of vbs_tile
--------------------

``signoff run signoff/vbs_tile.toml --record``: **OPEN**, 26 groups passed,
open: ``mutants`` (control logic 13 of 20 caught, against 70%; the pending
row gives each survivor's cause). Setup +26.8 ps at SS, hold +3.2 ps at FF,
cell area 6,703.1 um2, die 11,145 um2, power 17.6 mW in the workload run at
TT, 1,398 cycles per histogram in the tile bench.

``signoff run signoff/vbs_tile.toml --release``: **FAIL**, 27 groups passed,
failed: ``mutants``, since an open item fails at release (1,125 s).

Sign-off of vbs_top
-------------------

``signoff run signoff/vbs_top.toml --record``: **FAIL**, 22 groups passed;
failed: routing, drc, lvs; open: slack, clocks, electrical, levels.

============================== ============================================
group                          result
============================== ============================================
routing                        FAIL: 14 rules broken, all within 5 um of
                               (209.6, 196.1) um among ``u_ingest``'s
                               north data nets
drc                            FAIL: 9 markers of four spacing rules
                               (M4.S.1, M4.S.2, M5.S.2, V5.S.1-2-3) at the
                               same spot, on 320 of the die's 1,598 windows
lvs                            FAIL: 3 shorts (VSS to ``net13583`` and
                               ``net19060``, ``net13557`` to
                               ``u_ingest.data_north_q[157]``, ``net14274`` to
                               ``net14682``)
slack                          OPEN: setup -82.0 ps at SS (``s_axis_tlast``
                               to ``u_ingest.done_q[8]``, 20 endpoints), hold
                               -19.2 ps at SS, -22.5 ps at TT and -37.7 ps at
                               FF (252 endpoints)
electrical                     OPEN: 35 pins over the 320 ps slew limit at SS
                               (worst ``place9575/A``, 425 ps), 9 at TT, 5 at
                               FF
clocks                         OPEN: port skew 77.0 ps at SS and 55.4 ps at TT
                               against 47.15 ps (one of 552 port registers,
                               ``g_feeder[6].u_feeder.select_1_q[2]``)
levels                         OPEN: the tile's own run is OPEN
every other group              PASS (size, placement, structure, design,
                               parasitics, corners, crossings, equiv, grid,
                               exceptions, constrained, sdc, rtl, bench,
                               macros, power, coverage, gatesim, ir, goals)
============================== ============================================

Figures of this run: static IR drop 1.36% on VDD and 1.54% on VSS (at most
2%), power 235.8 mW in the workload run at TT (each tile counted with its
own 17.6 mW; the SRAM power is an estimate), 1,514 tile cycles and 183
block cycles per histogram in the top bench, 727,934 um of wire. The whole
``make signoff`` took 16,646 s (4 h 37 min) and returned 2, with
``clock-report``, ``check-final`` and ``flat-timing`` listed as failed
beside the top's run.

Own checks
----------

============================== ============================================
check                          result
============================== ============================================
clock report                   tile PASS at SS; top FAIL at SS, core_clk
                               registers spread over 125.5 ps against 100
                               (cfg_clk +30.0 ps, SRAMs -13.0 ps, registers
                               -18.1 ps from the tiles' 522.7 ps); FF not run,
                               since the check stops at its first failure
scan flush                     PASS: tile 4 chains, 6,724 flops, 53 s; top 20
                               chains, 56,550 flops, 855 s
four-state                     PASS: tile 2,800 samples, top 3,229 samples,
                               no unknown
check-final, tile              PASS: utilization 61.8%, SLVT 0.1%, 213 port
                               registers within 26.4 um
check-final, top               FAIL on one fault: utilization 55.0%, channels
                               hold no logic or tie cell, SLVT 0.1% pass; the
                               clock gate ``u_collector.u_skid_gate``, which
                               ``m_axis_tready`` reaches, lies 118.0 um from
                               the east edge against 115 um
flat timing                    FAIL at SS: setup -91.4 ps (22 endpoints),
                               hold -18.7 ps (11); every accumulator loop
                               meets (+43.1 ps setup, +83.9 ps hold at SS);
                               FF not run, since make stops at SS
flat accumulators              PASS: 40 loops single-cycle with no
                               exception, worst setup +43.1 ps at SS, hold
                               +83.9 ps at SS and +38.8 ps at FF; feeder and
                               result paths with no failing endpoint; the 8
                               exception commands of the five constraint
                               files touch none of them
============================== ============================================

The clock gate was moved there by the tree builder, after the tree stage had
put it at 100 um; commit 56fe2db puts such gates back after the tree.

Hand-off and release runs
-------------------------

``make handoff`` wrote every view of both levels (GDS, LEF, netlists with and
without supply pins, SPEF and Liberty at SS and FF, the SDC of both modes),
then stopped on the list of files, whose recipe moved the list from inside
the hand-off folder (136 s). Commit b1ac427 fixes the recipe; the list was
then written in the release clone with the fixed recipe and names the
release commit with ``-dirty``, because ``--record`` had rewritten
``runs/signoff.csv`` in that clone. It carries the sustained workload of the
sign-off benches: 1,398 tile cycles per histogram in the tile bench, 1,514
in the top bench and 183 block cycles per histogram.

``signoff run signoff/vbs_tile.toml --release`` FAILs on ``mutants`` with
27 groups passed (1,125 s). It was started by hand on the release clone
while the top was still building. ``signoff run signoff/vbs_top.toml --release`` FAILs with 23 groups passed; failed: routing, drc, lvs, slack, clocks, electrical and levels, since the release bars fail every open item (3,696 s). It was started by hand on the release clone after the script that ran the release had been stopped, by mistake, while it ran the same two commands.

What the release shows
----------------------

The whole flow rebuilds from a clean checkout without the shared project
files and repeats the tile exactly. The top's routed misses at this commit
come from its ECO stage: it ran a new global route of every net after its
repair, and the detailed route then moved the clock wires, lengthened long
nets beyond the repair's estimate and left 35 markers in one spot. The ECO
that replaces it (commit ef05bf8 and later) repairs setup as well and routes
every net again on its earlier guides; its first run is ``top_route_5``.
