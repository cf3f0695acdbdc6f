Release 1.3
===========

Release 1.3 is commit fa815c3: the flow of release 1.2 with thirty
iterations for the top's detailed routes (90227b0), the register file's
port registers moved above their pins before legalizing (aacfd1b), and the
ECO stage reading the parasitics before the constraints, with the slew
upsizing extended to inverters and to nets within 20% of the limit
(fa815c3, ``runs/top_place_12.rst``). From a clean clone of that commit,
with an empty build folder, ``make -j2 signoff`` built both levels from
the RTL to GDS, ran a whole ``signoff run --record`` of each level and the
project's own checks. The run started at 17:03 UTC on 25 December 2026 on
the 15-core machine, at the flow's fixed 8 threads a stage, with a local
CI run of 4 cores and trial runs beside it for parts of the time. Every
stage ran once.

**Neither level is signed off at release 1.3.** The tile is OPEN on its
control-logic mutant score alone, as at release 1.2. The top FAILs on one
group, ``electrical``: five pins over the 320 ps slew limit at SS, loads
of long repeater nets, three of them routed around the TSV keep-out. Routing, LVS and DRC are
clean, setup and hold pass at every corner, port skew is 42.3 ps and the
clock slew 34.8 ps. Of the own checks, flat timing fails at SS on two
input paths (hold -2.5 ps); every other one passes, the port-register
check included.

Build
-----

============================== ========= ==================================
stage                          ended     figures
============================== ========= ==================================
tile synthesis to placement    17:07     42,299 cells, as ``tile_route_2``
tile tree, routes, GDS, views  17:38     views one corner a session
tile ``signoff run --record``  17:47
top synthesis to placement     17:41     11 of 76 register file port
                                         registers moved above their pins
top trees and alignment        17:43     setup +14.42 ps, hold +6.73 ps
top global route with repair   18:00     0 overflowed edges; setup
                                         -16.5 ps, hold -22.2 ps
top detailed route             19:00     0 markers after the 17th
                                         iteration (13,742 after the first)
top ECO                        19:02     setup -29.9 to +23.5 ps, hold
                                         -8.0 to +10.0 ps; 83 drivers
                                         upsized, 218 hold buffers
top ECO's route                19:51     0 markers after the 10th
                                         iteration (14,158 after the first)
top Vt stage                   19:52     8 cells to super-low Vt; setup
                                         +20.1 ps (flow's timer)
top final, GDS                 19:52
top ``signoff run --record``   20:30     beside the own checks (-j2)
============================== ========= ==================================

The tile and the top's stages up to global routing repeat the run
``top_place_12`` exactly: the same scan-stitched placement, and the same
figures at the tree stage and the global route.

Sign-off of vbs_tile
--------------------

``signoff run signoff/vbs_tile.toml --record``: **OPEN**, 26 groups passed,
open: ``mutants`` (13 of 20 control mutants caught, 65% against 70%). The
figures repeat release 1.2: setup +26.8 ps at SS, hold +3.2 ps at FF,
42,299 cells. ``--release``: **FAIL** on ``mutants`` alone (703 s).

Sign-off of vbs_top
-------------------

``signoff run signoff/vbs_top.toml --record``: **FAIL**, 27 groups passed;
failed: electrical; open: levels.

============================== ============================================
group                          result
============================== ============================================
routing                        PASS: no router marker; 711,504 um of wire,
                               352,081 vias
lvs                            PASS
drc                            PASS: no marker of the judged rules on 320
                               of the 1,598 windows that the deck drew
slack                          PASS: setup +18.6 ps at SS
                               (``s_axis_tlast`` to
                               ``u_ingest.done_q[7]``); hold +7.7 ps at SS
                               (``s_axis_tdata[46]`` to
                               ``u_ingest.low_q[46]``), +13.8 ps at TT,
                               +5.4 ps at FF (``g_feeder[7]`` state to
                               ``u_sram_7_1`` write enable)
clocks                         PASS: port skew 42.3 ps at SS against 47.15
                               ps (``u_ingest.channel_q[1]``); clock slew
                               34.8 ps at TT against 60 ps; clock skew
                               78.5 ps
electrical                     FAIL: slew 409.5 ps at SS on
                               ``place8993/A`` and four more pins (372.5
                               ps on ``place11270/A``), 4 pins at TT, 3 at
                               FF (397.8 ps), against 320 ps
levels                         OPEN: the tile's own run is OPEN
every other group              PASS
============================== ============================================

Figures of this run: static IR drop 1.36% on VDD and 1.54% on VSS, power
235.9 mW in the workload run at TT, 1,514 tile cycles and 183 block cycles
per histogram in the top bench, line and branch coverage 99.9% and 99.8%.

Own checks
----------

============================== ============================================
check                          result
============================== ============================================
clock report                   PASS at SS and FF for both levels. Top at SS:
                               core_clk registers spread over 81.1 ps,
                               +2.8 ps from the tiles' 498.5 ps, cfg_clk
                               +25.9 ps, SRAM clock pins -12.5 ps; at FF
                               68.1 ps, -14.4 / +11.0 / -4.4 ps
scan flush                     PASS: tile 4 chains, 6,724 flops; top 20
                               chains, 56,550 flops
four-state                     PASS: tile 2,800 and top 3,229 samples, no
                               unknown
check-final, tile              PASS
check-final, top               PASS: ``s_axil`` registers within 171.3 um
                               of the south edge (bound 175.3 um),
                               utilization 55.0%, channels, SLVT share
flat timing                    FAIL at SS: hold -2.5 ps at
                               ``u_ingest.low_q[46]`` and -0.6 ps at
                               ``u_ingest.low_q[50]``, both from
                               ``s_axis_tdata``; setup +29.4 ps. FF, run
                               after the release in the same clone by
                               ``make -k flat-timing``: PASS, hold +5.0 ps
flat accumulators              PASS: 40 loops single-cycle with no
                               exception, setup +43.1 ps, hold +83.9 ps at
                               SS and +38.8 ps at FF
============================== ============================================

Causes of the remaining misses
------------------------------

Slew. The five pins are loads of repeater nets that run west to x 60 um
(flow's extraction of the final database, which gives sign-off's figures):

* ``place8993/A`` (409.5 ps) and ``place8983/A`` (355.7 ps) end
  ``net8994`` and ``net8984``, from x 200 um at y 194 um across the TSV
  keep-out (x 115.6 to 160.6, y 161.1 to 206.1 um), which no wire may
  cross: they are routed 258.8 and 254.9 um for the 140 um between their
  pins. They read 470 and 428 ps before the ECO, which upsized their
  drivers to BUFx12f; the delay is the wire's own (398 ps at FF).
* ``place9242/A`` (335.7 ps) ends ``net18420``, 262 um around the
  keep-out from a BUFx16f that the ECO's own repair inserted.
* ``place11270/A`` (372.5 ps) and ``place10241/A`` (348.2 ps) end
  ``net11271`` and ``net10242``, from x 165 to x 60 um at y 144 and 133 um
  over the lower SRAM row, 134.5 and 156.2 um on M2 to M5 with BUFx2
  drivers. Before the ECO their drivers' outputs read 143 and 187 ps and
  the loads were under the ECO's 256 ps list; why they read over 320 ps
  after the ECO's route was not found.

Flat timing. The flat run takes the input budgets' reference register at
the mean clock arrival over every register, the tiles' included; on this
release that register is clocked 10.2 ps before the one the top's own run
takes, so paths from ``s_axis_tdata`` that the ECO repaired to 10 ps of
hold on the top's reference read -2.5 ps there. Sign-off of the top passes
them (+7.7 ps).

Both are addressed in the flow after this release; see
``runs/top_eco_13.rst``.

Hand-off
--------

``make signoff`` returned 2 at 20:30, 12,377 s after its start, for the
top's FAIL and flat timing. ``make handoff RUN_NAME=release_1_3`` then
wrote every view of both levels in 111 s; its manifest names commit
fa815c3. The top's ``signoff run --release`` followed: **FAIL**, 28 groups passed;
failed: electrical, with the items of the ``--record`` run, and levels,
which a release run fails while the tile is open (2,264 s).
