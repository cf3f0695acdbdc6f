Release 1.8
===========

Release 1.8 is the flow with delay cells for the top's hold repair
(b1792a7), the ECO route's full rounds (ab62bda), buffers for the hold
ECO stage (95d94c0), and, from its second pass, the ECO's buffers after
delay cells with far loads and the ECO route's check of each clean round
with every net regular (adb2619, 41b5932, 7fdc656, b5f16f7). Why: the
record ``runs/top_hold_cells_18.rst``.

How it was built
----------------

A clean clone of aa0a17a with an empty build folder started ``make -j2
signoff`` at 17:31 UTC on 26 December 2026 on the 15-core machine, at the
flow's fixed 8 threads a stage, with trials beside it for parts of the
time. The clone then moved to later commits; each move is listed with the
stages that it changed:

======== =============================================================
time     event
======== =============================================================
17:31    clean clone of aa0a17a, ``make -j2 signoff`` starts
17:36    clone moved to b1792a7 (top hold repair with HB4xp67), while
         the tile was at placement and before any top stage
18:16    tile ``--record`` ends (OPEN); tile ``--release`` ends 18:27
         (FAIL on mutants, 679 s)
18:38    clone moved to 852aa60 (the ECO route's full rounds) during the
         top's detailed route
19:31    clone moved to 95d94c0 (hold ECO stage with buffers) during the
         ECO's route
19:51    first pass: the top's final database and GDS; the top's
         ``--record`` run starts
20:21    first pass stopped during that run, which had failed
         ``routing`` and ``electrical`` (below); clone moved to adb2619
         and the top built again from its ECO stage. ``flow/libs.tcl``,
         changed by b1792a7 after the tile's global placement had read
         the earlier file, was given a time before that placement, so
         that make rebuilt only the top's ECO stages: the change adds
         two procedures that the tile's scripts run only where
         ``flow/macro_libs.tcl`` sets the hold cells, which the tile
         never reads.
21:23    stopped in round 2 of the ECO route (78 markers after 13
         iterations); clone moved to 41b5932, the list of released nets
         emptied as round 1 leaves it, and the stage resumed at round 2
         on round 1's database (``ECO_ROUTE_FIRST_ROUND=2``)
21:36    clone moved to 7fdc656 during round 3 (from round 4 on, held
         signal nets of a check's markers are routed again too)
21:56    clone moved to b5f16f7 during round 5 (the stage stops routing
         where the checks do not fall over two rounds)
======== =============================================================

Every commit after aa0a17a changed only files of stages that had not run
yet, or that ran again after the move. The tile and the top are those that
b5f16f7 builds, except that the top's ECO route began its rounds under the
earlier commits as listed.

First pass
----------

================================ =========================================
stage                            figures
================================ =========================================
top tree-stage repair            setup +12.1 ps, hold +7.8 ps (estimate);
                                 1,713 HB4xp67 (release 1.7: 4,590 BUFx2)
top global route with repair     0 overflowed edges; setup -95.9 ps and
                                 hold -38.2 ps before repair, +9.7 and
                                 -3.5 ps after; 563 repair buffers, 180
                                 delay cells
top detailed route               0 markers, 693,545 um, 327,778 vias,
                                 40 min
top ECO repair                   entry setup -5.0 ps, hold -9.2 ps; 100
                                 nets split, 46 far-load groups, 11
                                 drivers upsized, 42 delay cells (the
                                 repair stopped at +8.1 ps of its 20 ps
                                 margin); exit setup +12.0 ps, hold
                                 +8.1 ps; 1,523 new or resized cells,
                                 3,001 nets touched, 587 clock wires kept
top ECO route                    round 1: 0 markers after 21 iterations
                                 (12,376 after the first), 38 min;
                                 none of the 587 clock nets changed
top Vt stage                     40 cells to super-low Vt; setup
                                 +22.8 ps, hold +5.1 ps
top hold ECO stage               no endpoint under 5 ps; nothing changed
================================ =========================================

The top's ``--record`` run of the first pass, stopped after these groups:
``slack`` PASS (36 of 36), ``clocks`` PASS (16 of 16), ``lvs``, ``ir``,
``power``, ``equiv``, ``gatesim``, ``bench``, ``coverage`` and the other
groups that had ended PASS; ``routing`` FAIL (106 markers, each between a
signal net and a clock net), ``electrical`` FAIL (15 pins over the slew
limit at SS and 4 over the capacitance limit, worst ``hold16933/Y`` at
551 ps and 28.38 fF, two delay cells of the ECO driving SRAM write-data
pins 80 um away). The causes and the fixes: ``runs/top_hold_cells_18.rst``.

Second pass
-----------

================================ =========================================
stage                            figures
================================ =========================================
top ECO repair                   as the first pass, then 142 delay cells
                                 with loads over 20 um away buffered and
                                 41 buffers for hold; exit setup +12.0 ps,
                                 hold +20.0 ps; 1,706 new or resized
                                 cells, 3,294 nets touched, 587 clock
                                 wires kept
top ECO route                    round 1: 0 markers; its check with every
                                 net regular: 481 markers, 122 between a
                                 routed and a held net
                                 (``reports/5_4_check_r1.rpt``); the
                                 first resume released both nets of each
                                 (165) and was stopped at 78 markers
                                 after 13 iterations of round 2
top ECO route, resumed at        rounds 2 to 5 each routed to 0 markers
round 2                          in six iterations; the checks after them
                                 kept 73, 70, 74 and 86 markers between a
                                 routed and a held net (90, 44, 89 and 93
                                 nets routed again); round 6 found that
                                 the checks had not fallen over two
                                 rounds and stopped. None of the 587
                                 clock nets changed.
top Vt stage                     51 cells to super-low Vt; setup
                                 +21.5 ps, hold +5.6 ps (flow's timer)
top hold ECO stage               no endpoint under 5 ps; nothing changed
================================ =========================================

Of the checks' markers, most stood where the check before had found one
(63 of round 3's 70 at a location of round 2's); 20 of round 2's 73 lay
against a held clock net and 53 against a held signal net. Each round's
route ended at 0 markers of its own, and the check found the same kind of
marker again, mostly at the same places.

A trial (``top_obs_18``, 6 threads) ran round 5 from round 4's database with the
held nets as obstructions of the block instead of special wires of their
nets (``ECO_HOLD_AS=obstruction``, e92ea4f): the route went from 1,087
markers after its first iteration to 1 after its sixth and ended at 1
(an end-of-line keep-out against obstructions) after 30, in 16.6 min at
a peak of 21.2 GB, and its check kept 25 markers between routed and held
nets, against 86 after the same round in the release. The flow now holds
the kept nets so; no release has built it yet.

Sign-off of vbs_tile
--------------------

``signoff run signoff/vbs_tile.toml --record``: **OPEN**, open: ``mutants``
(13 of 20 control mutants caught, 65% against 70%); every figure as in
release 1.5 (setup +26.8 ps at SS, hold +3.2 ps at FF, 42,299 cells,
17.6 mW). ``--release``: **FAIL** on ``mutants`` alone (679 s).

Sign-off of vbs_top
-------------------

``signoff run signoff/vbs_top.toml --record`` on the second pass: **FAIL**,
26 groups passed; failed: routing, drc; open: levels (2,177 s).

============================== ============================================
group                          result
============================== ============================================
routing                        FAIL: 86 markers, the 86 of the ECO route's
                               last check: corner spacing on M2 (25), M3
                               (52) and M4 (3), end-of-line keep-out on
                               M4 (6); no short, no open; 692,790 um of
                               wire
drc                            FAIL on 320 of the die's 1,598 windows: 21
                               M2.S.6 and 48 M3.S.6 (corner to corner),
                               the same class as the routing markers
slack                          PASS: setup +21.5 ps at SS
                               (``u_ingest.data_south_q[125]`` to the
                               write data of ``u_sram_4_0``); hold +8.3 ps
                               at SS, +11.4 ps at TT, +9.7 ps at FF
                               (``s_axis_tdata[34]`` to
                               ``u_ingest.low_q[34]``)
electrical                     PASS: no pin over the slew or capacitance
                               limits at any corner
clocks                         PASS: port skew 37.0 ps at SS against
                               47.15 ps; clock slew 37.2 ps
ir                             PASS: 1.54% (VSS), 1.36% (VDD)
lvs                            PASS
power                          PASS: 235.9 mW (workload, TT)
mutants                        PASS: 86.7%, control 80.0%
levels                         OPEN: the tile's own run is OPEN
every other group              PASS
============================== ============================================

The first pass had failed ``electrical`` and ``routing`` (106 markers)
and passed ``slack`` and ``clocks``; its ``drc`` group had not ended.

Own checks
----------

==================== ========================================================
check                result
==================== ========================================================
clock report         FAIL at the top, SS: ``cfg_clk`` registers +30.3 ps
                     from the tiles' register arrival (502.4 ps), against
                     30 ps; ``core_clk`` registers +21.6 ps, spread
                     69.9 ps; SRAM clock pins -1.5 ps. At FF it passes:
                     +14.1, -1.1 and -0.8 ps. The tree stage's estimate
                     had put the registers +18.1 ps, ``cfg_clk`` +3.6 ps
                     and the SRAM pins +8.0 ps from the target, as in
                     release 1.7. The tile passed at SS and FF.
scan flush           PASS: tile 4 chains, 6,724 flops; top 20 chains,
                     56,550 flops
four-state           PASS at both levels
check-final          PASS at both levels (utilization 61.8% and 55.1%,
                     channels, SLVT share 0.1% and 0.3% of the top's
                     own cells, port registers)
flat accumulators    PASS: 40 loops, +43.1 ps setup and +83.9 ps hold at
                     SS, +38.8 ps hold at FF
flat timing          after the top's sign-off, with its reference registers:
                     PASS at SS (setup +21.5 ps, hold +8.3 ps, the top's
                     own figures) and at FF (hold +5.0 ps)
==================== ========================================================

``make handoff RUN_NAME=release_1_8`` then wrote the hand-off views
(103 s). The top's ``--release`` run was stopped by hand a minute after its
start: the ``--record`` run had failed ``routing`` and ``drc``, which the
release bars fail too, and the machine went to a CI run of the landing
commit.
