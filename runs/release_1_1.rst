Release 1.1
===========

Release 1.1 is commit af9846f (tag ``v1.1``), the flow of ``top_route_6v``
with the hand-off list's check for local changes corrected. From a clean
clone of that commit, with an empty build folder, one ``make -j2 signoff``
built both levels from the RTL to GDS, ran a whole ``signoff run --record``
of each level and the project's own checks. ``make handoff`` and
``signoff run --release`` on each level followed. The run started at 04:32
UTC on 25 December 2026 on the 15-core machine, at the flow's fixed 8
threads a stage, with a local CI run of 6 cores beside it for its first 23
minutes.

**Neither level is signed off at release 1.1.** The tile is OPEN on its
control-logic mutant score alone, as at release 1.0. The top FAILs on three
items: the ECO stage's detailed route ended with 3 of its markers left at
the north-east corner of the TSV keep-out (two shorts of ``net9725`` with
the keep-out's obstruction on M2 and M3, one short of ``net9143`` with VSS
on M3), which fail routing and LVS, and the port register
``u_settings.commit_last_q`` stands 47.6 ps after the mean of the core_clk
port registers at SS against 47.15 ps. The stage-by-stage build of the same
flow (``top_route_6v``) had ended its ECO route with no marker and a port
skew of 46.0 ps, so the flow does not repeat exactly from one build to the
next: the tree stage's hold repair already ended 0.03 ps of setup and 0.12
ps of hold apart (``4_cts``: +22.01 / +3.61 ps here, +22.04 / +3.49 ps in
``top_route_6v``), and the difference grew through global routing (hold
-30.5 ps here against -41.3 ps before the ECO). Commits after the release
add a stage that routes the nets at the router's remaining markers again,
and a trim of late port registers' clock buffers in the Vt stage
(``top_route_8``).

Build
-----

============================== ========= ==================================
stage                          ended     figures
============================== ========= ==================================
tile synthesis to placement    04:37     42,299 cells, as ``tile_route_2``
tile tree, routes, GDS, views  05:11     views one corner a session
tile ``signoff run --record``  05:21
top synthesis to placement     05:14
top trees and alignment        05:17
top global route with repair   05:51     hold -30.5 ps, setup +9.3 ps
top detailed route             06:36     no marker
top ECO and its route          07:29     3 markers left after the tenth
                                         iteration
top Vt stage                   07:30     84 cells to super-low Vt, setup
                                         -18.0 to +18.0 ps (flow's timer)
top final, GDS                 07:31
top ``signoff run --record``   08:09     beside the own checks (-j2)
own checks                     08:09
============================== ========= ==================================

The whole ``make signoff`` took 12,981 s (3 h 36 min) and returned 2, with
``clock-report`` and the top's ``signoff run`` listed as failed. The tile
repeats ``tile_route_2`` exactly: 42,299 cells, setup +26.8 ps at SS and
hold +3.2 ps at FF.

Sign-off of vbs_tile
--------------------

``signoff run signoff/vbs_tile.toml --record``: **OPEN**, 26 groups passed,
open: ``mutants`` (control logic 13 of 20 caught, against 70%; the pending
row gives each survivor's cause). Setup +26.8 ps at SS, hold +3.2 ps at FF,
cell area 6,703.1 um2, die 11,145 um2, power 17.6 mW in the workload run at
TT, 1,398 cycles per histogram in the tile bench.

``signoff run signoff/vbs_tile.toml --release``: **FAIL**, 27 groups passed,
failed: ``mutants``, since an open item fails at release (803 s). It ran
once the tile's ``--record`` run had begun, while the top was building.

Sign-off of vbs_top
-------------------

``signoff run signoff/vbs_top.toml --record``: **FAIL**, 25 groups passed;
failed: routing, lvs, clocks; open: levels.

============================== ============================================
group                          result
============================== ============================================
routing                        FAIL: 3 shorts, within 2 um of (161.5, 206.4)
                               um, the keep-out's north-east corner:
                               ``net9725`` with the keep-out's obstruction
                               on M2 and M3, ``net9143`` with VSS on M3
lvs                            FAIL: 1 short, VSS to ``net9143``
clocks                         FAIL: port skew 47.6 ps at SS against 47.15
                               ps (``u_settings.commit_last_q`` at 522.9 ps,
                               mean of the 552 core_clk port registers
                               475.3 ps); clock skew 99.7 ps
levels                         OPEN: the tile's own run is OPEN
slack                          PASS: setup +13.4 ps at SS (func), hold +12.9
                               ps at SS, +11.4 ps at TT, +2.5 ps at FF
drc                            PASS on 320 of the die's 1,598 windows
every other group              PASS (size, placement, structure, design,
                               equiv, parasitics, electrical, corners,
                               crossings, grid, exceptions, constrained,
                               sdc, bench, power, rtl, macros, gatesim,
                               coverage, ir, lock, goals)
============================== ============================================

Figures of this run: static IR drop 1.54% at most (limit 2%), power 236.0
mW in the workload run at TT (each tile counted with its own 17.6 mW; the
SRAM power is an estimate), 1,514 tile cycles and 183 block cycles per
histogram in the top bench, 729,835 um of wire.

Own checks
----------

============================== ============================================
check                          result
============================== ============================================
clock report                   tile PASS at SS; top FAIL at SS, core_clk
                               registers spread over 109.4 ps against 100
                               (registers -18.0 ps, cfg_clk +20.2 ps, SRAMs
                               -23.6 ps from the tiles' 528.1 ps); FF not
                               run, since the check stops at its first
                               failure
scan flush                     PASS: tile 4 chains, 6,724 flops, 40 s; top 20
                               chains, 56,550 flops, 591 s
four-state                     PASS: tile 2,800 samples, top 3,229 samples,
                               no unknown
check-final, tile              PASS: utilization 61.8%, SLVT 0.1%, 213 port
                               registers within 26.4 um of the south edge
check-final, top               PASS: utilization 55.1%, 6 channels holding
                               only repeaters, taps and fill, SLVT 0.4% of
                               the top's own cells, every port register
                               within its edge bound
flat timing                    PASS: SS setup +2.9 ps, hold +18.4 ps; FF
                               hold +2.5 ps
flat accumulators              PASS: 40 loops single-cycle with no
                               exception, worst setup +43.1 ps at SS, hold
                               +83.9 ps at SS and +38.8 ps at FF; feeder and
                               result paths with no failing endpoint
============================== ============================================

Hand-off and release runs
-------------------------

``make handoff RUN_NAME=release_1_1`` wrote every view of both levels (GDS,
LEF, netlists with and without supply pins, SPEF and Liberty at SS and FF,
the SDC of both modes) and the list of files in 105 s. The list names
commit af9846f without ``-dirty``, and the sustained workload of the
sign-off benches: 1,398 tile cycles per histogram in the tile bench, 1,514
in the top bench and 183 block cycles per histogram.

``signoff run signoff/vbs_top.toml --release``: **FAIL**, 26 groups passed;
failed: routing, lvs, clocks and levels, with the same items as the
``--record`` run (2,258 s, after the hand-off).
