Release 1.6
===========

Release 1.6 is the flow without the tree stage's mirroring (8d2af6b), flat
timing counted from the top's own reference registers (f7cc137), and an
ECO stage whose route keeps the clock wires as routed and whose hold
repair estimates the changed nets on M6's wire (``runs/top_eco_16.rst``).

How it was built
----------------

This release was not built by one uninterrupted ``make signoff`` of one
commit. A clean clone of commit 0a873b8 with an empty build folder started
``make -j2 signoff`` at 05:13 UTC on 26 December 2026 on the 15-core
machine, at the flow's fixed 8 threads a stage, with trial runs and a local
CI run beside it for parts of the time. The tile (synthesis to views and
its ``--record`` and ``--release`` runs) and the top up to its filled,
detailed-routed database (``5_3_fill.odb``) were built from 0a873b8. The
ECO stage's route was then developed while the release ran: the clone was
moved five times to later commits, each changing only the ECO stages'
files (``flow/eco_top.tcl``, ``flow/eco_route_top.tcl``,
``flow/eco_route_round.tcl``, ``flow/route_again.tcl`` and the ECO's
settings in ``flow/top.mk``), and the ECO stages were run again each time.
Between 0a873b8 and the last commit, c4470f0, no file that a stage before
the ECO reads changed, so the tile and the top up to ``5_3_fill.odb`` are
those that c4470f0 builds. The times, from the release's log:

======== =============================================================
time     event
======== =============================================================
05:13    clean clone of 0a873b8, ``make -j2 signoff`` starts
06:02    tile ``--record`` ends (OPEN); tile ``--release`` ends 06:14
06:57    clone moved to e5296ee during the top's detailed route
07:31    ECO route stopped in round 1 (DRT-0218 expected in round 2);
         resumed at 1a67795
08:05    stopped in round 2 (645,000 markers, ``pin_access``); resumed
         at f6a78ef
08:29    the stage stopped in round 2 on DRT-0218; resumed at 09056e9
         at 08:41, with the ECO's repair again (M6 estimate)
09:39    stopped in round 2 (362 markers with every untouched net
         held); resumed at 26e6afd (clock nets alone held)
10:28    round 1 ended at 0 markers after 48 minutes, round 2 found
         nothing to route, and the stage stopped on its clock check (57
         clock nets that the ECO's global route had taken the wires off)
10:35    resumed at c4470f0, whose stage began at round 2 on round 1's
         database (``ECO_ROUTE_FIRST_ROUND=2``) and went on to the Vt
         stage, the final database and GDS; the top's ``signoff run
         --record``, the own checks and flat timing followed, as
         ``make signoff`` runs them
======== =============================================================

Every resume before the last restarted the ECO stage's route from its
first round. The last one reused round 1's routed database, because a
route again would not have ended in the session.

Build figures
-------------

================================ =========================================
stage                            figures
================================ =========================================
tile, synthesis to views         as release 1.5: 42,299 cells, 0 markers
top tree-stage repair            setup +12.39 ps, hold +8.32 ps, 4,036
                                 hold buffers
top global route with repair     0 overflowed edges, 770,433 um; setup
                                 +4.1 ps before repair and +23.7 ps
                                 after, hold -25.0 and -21.5 ps (the same
                                 figures as the trial ``top_tree_nm`` at
                                 6 threads)
top detailed route               0 markers after the 12th iteration
                                 (13,454 after the first), 711,940 um
top ECO (c4470f0's repair,       setup -9.0 to +11.5 ps, hold -18.4 to
as 09056e9's)                    +10.0 ps on the stage's estimate; 94 nets
                                 split, 63 drivers upsized, 832 new or
                                 resized cells, 1,621 nets touched
top ECO's route                  round 1: 529 clock nets held, 25,538
                                 signal nets routed again on their guides
                                 (28,208 nets without wires with the
                                 touched ones), 13,278 markers after the
                                 first iteration and none at its end, 48
                                 minutes; round 2: nothing to route, no
                                 antenna violation; none of the 529 held
                                 nets changed, and 57 clock nets that the
                                 ECO's incremental global route had taken
                                 the wires off were routed again
top Vt stage                     setup -41.1 ps and hold -5.0 ps on entry
                                 (flow's timer); 2 clock buffers and 33
                                 cells to super-low Vt; setup +12.5 ps,
                                 hold -4.0 ps
================================ =========================================

Sign-off of vbs_tile
--------------------

``signoff run signoff/vbs_tile.toml --record``: **OPEN**, open: ``mutants``
(13 of 20 control mutants caught, 65% against 70%), figures as release
1.5 (setup +26.8 ps at SS, hold +3.2 ps at FF, 42,299 cells, 17.6 mW).
``--release``: **FAIL** on ``mutants`` alone (726 s).

Sign-off of vbs_top
-------------------

``signoff run signoff/vbs_top.toml --record``: **FAIL**, 24 groups passed;
failed: routing, drc, slack, electrical; open: levels (2,509 s).

============================== ============================================
group                          result
============================== ============================================
routing                        FAIL: 1,976 markers, all on clock nets or
                               between a clock net and a signal net: 1,919
                               minimum-area (1,675 on M2) and 57
                               corner-spacing; 708,940 um of wire
drc                            FAIL on the deck's windows: 16 M2.S.6 and
                               36 M3.S.6 (corner to corner), 1,512
                               V1.M2.EN.2 (V1 enclosure by M2)
slack                          FAIL: hold -4.0 ps at FF
                               (``u_result_stage_0.data_q[51]`` to the
                               scan input of
                               ``g_feeder[0].u_feeder.offer_flags_q[0]``;
                               3 endpoints, -7.2 ps in all, among them
                               ``u_ingest.channel_q[5]``); +11.2 ps at
                               TT and +17.4 ps at SS; setup +11.0 ps at
                               SS (``s_axis_tvalid`` to the enable of
                               ``u_ingest``'s south clock gate)
electrical                     FAIL: ``place9416/A`` at 389 ps at SS
                               (320 ps)
clocks                         PASS: port skew 37.6 ps at SS against
                               47.15 ps
ir                             PASS: 1.54% (VSS), 1.36% (VDD)
lvs                            PASS
power                          PASS: 236.0 mW
levels                         OPEN: the tile's own run is OPEN
every other group              PASS
============================== ============================================

The routing and DRC markers lie on the clock wires that the ECO's route
kept. The ECO stage extracted the routed database's parasitics in the same
session as its repair, and the database that it wrote afterwards carried
the clock wires in another encoding: ``cfg_clk``'s wire had 31 entries in
``5_3_fill.odb`` and 5 in ``5_4_eco_grt.odb``, and
``clknet_3_4_0_core_clk_regs``'s 497 and 84, with the same number of path
shapes. The entries lost are the router's patches, and the minimum-area and
enclosure markers are where those patches were. Release 1.5 routed every
net again after the ECO and passed both checks; the Vt stage had already
met the same effect and extracts in a session of its own. The ECO stage's
extraction now has its own session too (3eb1823), which this release did
not build.

Hold at FF: the ECO's repair ended at +10.0 ps on its estimate, and the
Vt stage entered at -5.0 ps on the routed database, with every signal net
routed again; the three endpoints are a scan shift path and a stream input
register. The one slew is on a net that the route routed again, as in
release 1.3.

Own checks
----------

==================== ========================================================
check                result
==================== ========================================================
clock report         FAIL at the top, SS: SRAM clock pins -30.7 ps from the
                     tiles' register arrival (520.4 ps), against 30 ps;
                     ``core_clk`` registers -1.1 ps with a spread of
                     85.7 ps, ``cfg_clk`` registers +13.8 ps; the tile
                     passed at SS, and FF was not reached. The same tree
                     before the ECO (``5_3_fill.odb`` with the ECO stage's
                     extraction) read -18.3, +7.2 and -26.0 ps at SS, and
                     the ``core_clk`` registers -32.3 ps at FF.
scan flush           PASS: tile 4 chains, 6,724 flops; top 20 chains,
                     56,550 flops
four-state           PASS at both levels
check-final          PASS at both levels (utilization 61.8% and 55.0%,
                     channels, SLVT share 0.1%, port registers)
flat accumulators    PASS: 40 loops, +43.1 ps setup and +83.9 ps hold at
                     SS, +38.8 ps hold at FF
flat timing          after the top's sign-off, with its reference registers:
                     PASS at SS (setup +11.0 ps, hold +17.4 ps, the top's
                     own figures); FAIL at FF, hold -4.0 ps on 3 endpoints
                     (-7.2 ps in all), the top's own misses
==================== ========================================================

``make handoff RUN_NAME=release_1_6`` then wrote the hand-off views
(115 s). The top's ``--release`` run was started and stopped unfinished,
since it would not have ended within the session. A local CI run of a clean clone of 26e6afd (``CI_CORES=6``,
empty HOME, beside the release) passed 8 of 8 lanes, the longest (top
mutants) in 1,380 s.
