Release 1.2
===========

Release 1.2 is commit be97a93, the flow of release 1.1 with the keep-out's
new border in the floorplan, forty congestion iterations in the top's
global route (``runs/top_route_9.rst``) and the Vt stage's trim of late
port registers (``runs/top_route_8.rst``). From a clean clone of that
commit, with an empty build folder, ``make -j2 signoff`` built both levels
from the RTL to GDS, ran a whole ``signoff run --record`` of each level and
the project's own checks. The run started at 11:14 UTC on 25 December 2026
on the 15-core machine, at the flow's fixed 8 threads a stage, with a trial
top run and a local CI run of 6 cores beside it for parts of the time.

The first ``make`` was stopped at 12:32, one minute into the top's detailed
route, because it shared a process group with the trial run. The same
command was started again in the same clone, with no file changed, and
went on from the top's global route database. Every stage ran once, except
the detailed route, which started again from the same database, and the
tile's ``signoff run --record``, which the second ``make`` ran again with
the same result.

**Neither level is signed off at release 1.2.** The tile is OPEN on
its control-logic mutant score alone, as at release 1.1. The top FAILs on
routing, LVS and DRC at one spot in tile 1's pair channel, on hold by
0.7 ps at one input port, on the clock slew at TT and on the slew of two
pins. The keep-out's corner is clean, port skew passes at 39.7 ps, and the
own clock report passes at both corners for the first time. Global
placement moved part of the register file from the south edge into the
band, which fails the own port-register check and accounts for the clock
slew miss.

Build
-----

============================== ========= ==================================
stage                          ended     figures
============================== ========= ==================================
tile synthesis to placement    11:20     42,299 cells, as ``tile_route_2``
tile tree, routes, GDS, views  11:59     views one corner a session
tile ``signoff run --record``  12:13     repeated by the second ``make``
top synthesis to placement     12:04     no cell in the keep-out's
                                         blockages
top trees and alignment        12:08     setup +17.50 ps, hold +6.74 ps
top global route with repair   12:31     0 overflowed edges before and
                                         after repair; setup +14.5 ps,
                                         hold -6.7 ps
top detailed route             13:39     13 markers after the tenth
                                         iteration
top ECO and its route          14:43     30 hold buffers; 9 markers after
                                         the tenth iteration
top Vt stage                   14:44     no swap: core_clk port registers
                                         at most +37.2 ps from their mean,
                                         setup +21.8 ps (flow's timer)
top final, GDS                 14:45
top ``signoff run --record``   15:36     beside the own checks (-j2)
============================== ========= ==================================

The tile and the top's stages up to global routing repeat the stage-by-stage
run ``top_route_9`` exactly (tree stage +17.50 / +6.74 ps, global route
+14.49 / -6.65 ps, 13,480 markers after the detailed route's first
iteration in both).

Routing
-------

The keep-out's corner is clean: no marker lies within 30 um of it. The
markers moved to the pair channel of tile 1, between ``u_sram_1_0`` and
``u_sram_1_1`` (x 198.8 to 214.8 um). The detailed route ended with 13
markers within 3 x 1.2 um at (203.6 to 206.3, 202.2 to 203.4) um, and the
ECO route with 9 on a line at x 205.6 to 206.0 um, y 200.4 to 206.0 um,
among them shorts with VDD and VSS on M2 and M3::

    violation type: Short
        srcs: net:_01994_ net:VSS
    violation type: Short
        srcs: net:VSS net:net14751
    violation type: Short
        srcs: net:VDD net:net13602

That channel is the densest placement of the top. The standard cells
cover 56% of it after global routing (416 um2 in 749 um2, 3,411 cells,
2,126 of them buffers), against 12% to 26% in the other seven pair
channels. It holds the ingest's north data registers
(``u_ingest.data_north_q``), their hold buffers towards the SRAMs' write
data, and port clock buffers of the ingest. Release 1.1 had 49% there; the
repeaters that the new blockage keeps out of the strip east of the keep-out
went mostly into this channel. Every 2.16 um the band's M5 straps come
down to the M2 rails by via stacks at each rail, and the last markers stand
at one of those columns (VDD at x 205.75 um).

Sign-off of vbs_tile
--------------------

``signoff run signoff/vbs_tile.toml --record``: **OPEN**, 26 groups passed,
open: ``mutants`` (13 of 20 control mutants caught). The figures repeat
release 1.1: setup +26.8 ps at SS, hold +3.2 ps at FF, 42,299 cells, 17.6
mW. ``--release``: **FAIL** on ``mutants`` alone (845 s).

Sign-off of vbs_top
-------------------

``signoff run signoff/vbs_top.toml --record``: **FAIL**, 22 groups passed;
failed: routing, drc, lvs, slack, clocks, electrical; open: levels.

============================== ============================================
group                          result
============================== ============================================
routing                        FAIL: the 9 markers of the ECO route, 3 of
                               them shorts, on x 205.6 to 206.0 um in tile
                               1's pair channel
lvs                            FAIL: 2 shorts, VSS to ``_01994_`` to
                               ``net14150``, ``_02638_`` to ``net8948``
drc                            FAIL: 2 of M4.S.1 at (205.81, 205.99) um,
                               the same spot; 320 of 1,598 windows
slack                          FAIL: hold -0.7 ps at SS,
                               ``s_axis_tdata[78]`` to
                               ``u_ingest.low_q[78]``, 1 of 10,925
                               endpoints; setup +34.1 ps at SS, hold +4.6
                               ps at TT, +2.6 ps at FF
clocks                         FAIL: clock slew 71.5 ps at TT against 60
                               ps at ``u_regs.address_held_q`` (8 of 2,758
                               pins); port skew 39.7 ps at SS against
                               47.15 ps, clock skew 69.1 ps
electrical                     FAIL: slew at SS 359 ps on ``place9906/A``
                               (a repeater on the halo's north edge driven
                               from ``u_ingest.data_north_q[231]``) and 321
                               ps on ``place10755/A``, against 320 ps
levels                         OPEN: the tile's own run is OPEN
every other group              PASS
============================== ============================================

Figures of this run: static IR drop 1.54% at most, power 236.0 mW in the
workload run at TT, 1,514 tile cycles and 183 block cycles per histogram in
the top bench, 713,218 um of wire.

Own checks
----------

============================== ============================================
check                          result
============================== ============================================
clock report                   PASS at SS and FF for both levels. Top at SS:
                               core_clk registers spread over 71.1 ps,
                               -8.7 ps from the tiles' 515.9 ps, cfg_clk
                               +20.8 ps, SRAM clock pins -28.5 ps; at FF
                               57.8 ps, -24.9 / +4.3 / -19.4 ps
scan flush                     PASS: tile 4 chains, 6,724 flops; top 20
                               chains, 56,550 flops
four-state                     PASS: tile 2,800 and top 3,229 samples, no
                               unknown
check-final, tile              PASS
check-final, top               FAIL on port registers: 39 faults, the
                               ``s_axil_araddr`` inputs reach
                               ``u_regs.rdata_q`` registers up to 195.9 um
                               from the south edge; utilization 55.0%,
                               channels and SLVT share pass
flat timing                    FAIL at SS: hold -1.3 ps at one endpoint,
                               setup +32.2 ps; FF not run, since make
                               stops the check at its first corner
flat accumulators              PASS: 40 loops single-cycle with no
                               exception, setup +43.1 ps, hold +83.9 ps at
                               SS and +38.8 ps at FF
============================== ============================================

Cause of the new misses
-----------------------

Global placement put 32 read-data registers of the register file, and
``u_regs.address_held_q``, between y 109 and 196 um, where release 1.1 had
them between 77 and 122 um (``3_1_place_gp.odb`` of both runs); the
placement of the band changed with the new blockage around the keep-out.
``address_held_q`` at (200.0, 186.8) um then sits in tile 1's pair channel
at the end of a cfg_clk leaf of 11 loads, which is the clock slew miss, and
the ``rdata_q`` registers are the port-register fault. The markers, the
DRC spacing error and the LVS shorts lie in the same channel, which holds
56% of standard cells. The hold miss at ``u_ingest.low_q[78]`` and flat
timing's one endpoint are 0.7 and 1.3 ps.

Next: the register file kept at the south edge, as the collector's output
stage is kept at the east edge, and a density bound in tile 1's pair
channel, judged at global route. A first step, which moved every ``u_regs`` cell
into the gap of the lower SRAM row above the AXI4-Lite pins (212.6 to
247.6 um in x, from the south tiles at 106.65 um to the upper row at 175.3
um, 5 um inside its edges) before legalizing, was tried on this release's
floorplan (run ``top_place_11``). It moved 82 of 171 cells, and the own
port-register check passed on the placed database (``s_axil_*`` registers
within 171.3 um of the south edge, bound 175.3 um) with setup at +22.5 ps,
but the global route that followed missed setup by 18.9 ps (TNS -33.3 ps)
and hold by 15.5 ps after repair, against +14.5 and -6.7 ps for this
release, with no overflow. The step was removed again; the failing paths
were not read. A fence region for the same cells made global placement
diverge (GPL-0304). A trial of the ECO route with 30
iterations in place of 10 on this run's ECO database (``top_eco_10``,
8 threads) repeated the release's markers through its ninth iteration
(13,634 after the first, 21 after the ninth; the release's tenth and last
ended at 9) and then read 21, 9, 9, 1, 1 and 0 after its tenth to
fifteenth iterations, where the router stops. Both detailed
routes of the top now get up to 30 iterations; the rest of that trial's
stage was not judged.

Hand-off
--------

``make signoff`` returned 2 at 15:36, 11,018 s after the second start and
15,083 s after the first. ``make handoff RUN_NAME=release_1_2`` then wrote
every view of both levels in 134 s; its list names commit be97a93 without
``-dirty``. The top's ``signoff run --release`` followed: **FAIL**, 23
groups passed; failed: routing, drc, lvs, slack, clocks, electrical and
levels, with the items of the ``--record`` run (2,284 s).
