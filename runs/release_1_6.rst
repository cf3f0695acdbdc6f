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
