Release 1.12
============

Release 1.12 is the flow of release 1.11 with end-of-line keep-out
obstructions on M3 as well as M4 and M5 in the ECO's route, and a slew
remedy on the final wires in the hold ECO stage (85add9e).

How it was built
----------------

Release 1.11's clone, with its build folder, was copied and brought
forward to 85add9e. The first stage whose inputs that commit changes is
the top's ECO route (``5_4_eco``, which reads ``ECO_KEEPOUT``), so the
top's ECO route and every stage after it were built again from 00:10 UTC
on 28 December 2026, at the flow's threads (14 for the ECO's routes and
the hold ECO stage, 8 elsewhere), on the 15-core machine of release 1.11
with nothing else running. Everything before it is release 1.11's: the
tile from a clean clone of 3c53353, and the top from its global placement
at 13834ed to its ECO repair (``5_4_eco_grt``). No stage up to the ECO
repair reads a file or setting that changed since, and ``make -n``, with
the tile views' stage marker taken as old (``-o``), listed only the ECO
route and the stages after it.

The top's sign-off followed at 85add9e (``signoff run
signoff/vbs_top.toml -j 12 --record``), beside the own checks, and flat
timing after it. The tile's sign-off of release 1.11 stands: its files are
the same.

Figures
-------

================================ =========================================
stage                            figures
================================ =========================================
top ECO route round 1            every signal net routed again on its
                                 guides (20,512), the 585 clock nets held
                                 as obstructions with 9,486 end-of-line
                                 keep-out obstructions at their line ends
                                 on M3, M4 and M5 (release 1.11: 2,601 on
                                 M4 and M5): 12,359 markers after the
                                 first iteration (release 1.11: 11,193),
                                 35 at the end of the thirtieth (18
                                 shorts, 17 metal spacing), each between a
                                 signal net and an obstruction on M4 along
                                 y 158.23 to 158.28 um and 221.83 to
                                 221.88 um, as in release 1.11
top ECO route rounds 2 to 5      round 2 released the 68 held nets at
                                 those markers (100 nets lost their
                                 wires); the checks with every net regular
                                 after rounds 2, 3 and 4 kept 17, 8 and
                                 **0** markers between a routed and a held
                                 net (369, 360 and 352 in all, the others
                                 within one net or between two routed
                                 nets); round 5 had nothing to route. 13
                                 clock leaf nets of SRAMs were released
                                 around markers. The ECO route took
                                 105 min (00:10 to 01:55 UTC)
top Vt stage                     worst setup +22.3 ps on the routed
                                 extraction (release 1.11: +12.3 ps), 0
                                 cells swapped; port registers within
                                 +28.8 ps (``core_clk``) and +12.8 ps
                                 (``cfg_clk``) of their mean
top hold and slew ECO stage      2 load groups over 300 ps on the final
                                 extraction, each buffered halfway by a
                                 BUFx12f: ``net8729`` (2 loads 169.7 um
                                 from its driver, 330.2 ps) and
                                 ``net8800`` (2 loads 175.4 um away,
                                 323.4 ps); no driver upsized, no pin left
                                 without a remedy; no hold endpoint under
                                 its 5 ps margin; 4 nets routed with every
                                 other net held, no marker, and the check
                                 with every net regular found no marker
                                 between a net routed there and a held one
================================ =========================================

The top's stages from its ECO route to its GDS took 116 min (00:10 to
02:06 UTC).

The same slew remedy on release 1.11's Vt-stage database, in a scratch
folder before this release, buffered the same two nets; an extraction of
its result read 33.8 ps at ``_13869_/C`` (330.3 ps at release 1.11's
sign-off) and 63.3 ps at ``_14001_/C`` (323.4 ps), and no pin over 290 ps.

Sign-off of vbs_top
-------------------

``signoff run signoff/vbs_top.toml -j 12 --record`` from 02:06 UTC:
**OPEN**, 27 groups passed; open: levels (the tile's run is OPEN); not
applicable: lock (the clone has no lock beside it), frozen, antenna,
rebuilt, faults, record (50 min 44 s; ``drc`` the last, 3,032 s).

============================== ============================================
group                          result
============================== ============================================
routing                        PASS: 0 violations, 0 shorts, 0 of 27,004
                               signal nets open (release 1.11: 3
                               end-of-line keep-out markers on M3)
lvs                            PASS: 0 shorts, 0 of 27,006 nets open
drc                            PASS: 258 rules run on the 320 windows
electrical                     PASS: 0 pins over the slew or capacitance
                               limits at SS, TT and FF in both modes;
                               worst slew ``hold13680/Y`` 289.0 ps at SS
                               (release 1.11: 4 pins over, worst 330.3 ps)
slack                          PASS (36 of 36): ``func`` setup +23.6 ps at
                               SS (``s_axis_tlast`` to
                               ``u_ingest.done_q[15]``), hold +16.4 ps at
                               SS, +13.6 ps at TT and +7.0 ps at FF
                               (``s_axis_tdata[7]`` to
                               ``u_ingest.data_south_q[135]``); outputs
                               setup +59.6 ps and hold +154.5 ps at SS;
                               ``shift`` setup +778.0 ps at SS
                               (``cfg_rst_n``'s bound); ``scan_en``
                               +2,250.7 ps at SS against its 5,000 ps
                               bound, +2,761.1 ps at TT, +3,025.9 ps at FF
clocks                         PASS: port skew 32.6 ps (``core_clk``, SS,
                               0 of 551 port registers over 47.15 ps) and
                               10.3 ps (``cfg_clk``); clock slew 35.1 ps
                               at TT (at most 60 ps)
ir                             PASS: 1.36% on VDD, 1.54% on VSS
power                          PASS: 235.7 mW (workload, TT)
size                           PASS: 12,692 cells of the top's own logic,
                               buffers and ties aside (bar 18,000;
                               12,000 planned)
levels                         OPEN: the tile's run is OPEN
mutants, bench, coverage,      PASS
equiv, rtl, gatesim, macros,
crossings, grid, parasitics,
corners, placement, structure,
design, sdc, constrained,
exceptions
============================== ============================================

Wire 648,277 um; 1,514 cycles a histogram at a tile and 183 for the
block, as in release 1.11.

Own checks
----------

==================== ========================================================
check                result
==================== ========================================================
clock report         PASS: against the tiles' register arrival, at SS
                     ``core_clk`` registers +10.1 ps (spread 63.6 ps),
                     ``cfg_clk`` registers -0.3 ps, SRAM clock pins
                     -0.8 ps; at FF -5.2, -16.4 and -0.4 ps
scan flush           PASS: 20 chains, 56,550 flops, 3,482 shift cycles on
                     the final netlists (742 s); the tile alone 4 chains,
                     6,724 flops
four-state           PASS on the final netlists of both levels
check-final          PASS: top utilization 55.0%, 6 channels holding only
                     repeaters, taps and fill; SLVT 0.1% (523 of 394,469
                     logic cells of the block); port registers within
                     their bounds (``s_axis`` 187.8 um of the north edge,
                     ``m_axis`` 100.8 um of the east edge)
flat accumulators    PASS: 40 loops, single cycle, no exception; at SS
                     setup +43.1 ps, hold +83.9 ps; at FF hold +38.8 ps
==================== ========================================================

Flat timing of both routed levels (``make flat-timing``, 12 min 22 s):
PASS, at SS setup +23.6 ps and hold +16.4 ps, equal to the top's sign-off,
and at FF hold +5.0 ps (sign-off of the top alone: +7.0 ps); every group
(accumulator, feeder, result, control, boundary) without a failing
endpoint, the port budgets counted from the top's sign-off references.

Hand-off
--------

``make handoff RUN_NAME=release_1_12``, started at 85add9e and pointed at
the release's build folders, wrote the 28 hand-off files of both levels
with their checksums into ``MANIFEST.txt``, which names 0902b07, the
records' commit made during the run (668 s of sessions at 4 threads). The
tile's SDC files, netlists and SPEF were written again from release 1.11's
tile; the top's all anew. Each of the twelve SDC files read back in
OpenSTA alone with the writing session's slacks and reference pins (top
``func`` SS: setup +23.6 ps, hold +16.4 ps, outputs +59.6 ps and
+154.5 ps, equal to sign-off's). The new reference registers and their
arrival are in the integration notes (Clocks).

A clean build of 823b8cb
------------------------

A clean clone of 823b8cb, with an empty build folder and an empty HOME,
started ``make -j2 signoff`` at 03:41 UTC on 28 December 2026, to show
that the release's files rebuild from the repository. It is longer than
what was left of the working day on this machine (about six hours), and
this record gives what it had reached. Its tile, to GDS and views by
04:42 UTC, is release 1.11's and so release 1.12's: the routed DEF, the
final netlist, the LEF and the SS and FF Liberty views are byte for byte
the same, the SPEF differs only in its date line and the GDS only in its
header's time stamp (global route guides the same as well). Its tile
sign-off gave release 1.11's verdict and figures: OPEN on the control
mutants alone, 25 passed, setup +26.8 ps, hold +3.2 ps, 42,299 cells,
17.6 mW. Its top, from synthesis at 04:42 UTC, wrote the same netlist and
the same databases as release 1.11's (and so release 1.12's) top through
the tree stage (``4_cts``), byte for byte, and the same global route
guides (``5_1_route.guide``); it was in its detailed route at 05:15 UTC,
with the ECO route and sign-off still ahead.
