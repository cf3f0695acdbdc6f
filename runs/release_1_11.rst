Release 1.11
============

Release 1.11 is the flow of release 1.10 with obstructions over the
end-of-line keep-out regions of held clock wires in the ECO's route
(a5b0245), the specification's planned cells in the sign-off limits, the
``scan_en`` bound in the ``shift`` mode of both levels, and the hand-off of
each mode's constraints as sign-off resolves them.

How it was built
----------------

A clean clone of 3c53353 with an empty build folder and an empty HOME ran
``make -j2 signoff`` from 15:40 UTC on 27 December 2026, at the flow's
fixed 8 threads a stage, on a 15-core machine (Xeon at 2.0 GHz, slower
than release 1.10's), beside a local CI run of the same commit
(``CI_CORES=6``, 8 of 8 passed, 1,505 s).

The tile ran to its sign-off from that commit. Its files are the same at
every later commit of this release, which changed the top's constraints,
the top's flow, the hand-off and the documents only.

The top's first build from 3c53353 was stopped in its detailed route: its
flow constraints timed ``scan_en`` with a multicycle path of three periods
whose hold was counted in ``core_clk`` periods, which put the hold check of
the ``cfg_clk`` registers' SE pins one ``cfg_clk`` period after the launch
(-1,398.7 ps at ``u_cfg_reset_sync.meta_q_reg/SE``); the tree stage's hold
repair then inserted 2 buffers (release 1.10: 1,458) and the global route's
none. An estimate on that build's aligned tree database (``4_1_align``)
showed why a clocked bound on ``scan_en`` cannot hold at the top: its net
is a chain of BUFx24 from the port (1,352 ps at SS to ``u_tile_4``), and
the tile's view puts a setup arc of 1,171 ps on its ``scan_en`` pin, so
half the shift period inside would have been missed by about 300 ps.
13834ed bounds ``scan_en`` at the top instead by one shift period from its
pin, and returns the top's flow to the functional constraints.

The top was then built again in the same clone from its global placement
(``3_1_place_gp``, the first stage that reads the constraints) at 13834ed,
from 17:48 UTC, and from its ECO route on at b1fa037, which gives the ECO's
detailed routes and the hold ECO stage 14 threads.

Figures
-------

================================ =========================================
stage                            figures
================================ =========================================
tile sign-off (``--record``)     OPEN on the control-logic mutants alone
                                 (13 of 20); setup +26.8 ps (``func``,
                                 SS), +1,019.5 ps (``shift``, SS, from
                                 ``scan_en``), hold +3.2 ps (FF); 42,299
                                 cells, 41,470 buffers and ties aside
                                 (bar 42,000), 46,514 placed; 11,145 um2,
                                 17.6 mW, 1,398 cycles a histogram
top scan stitching               as release 1.10: chains 16 to 19 with
                                 861, 863, 861 and 173 flops and 9, 3, 7
                                 and 1 shift paths between two gates
top tree-stage repair            1,458 hold buffers; setup +10.44 ps,
                                 hold +9.60 ps (estimate), as release 1.10
top global route with repair     476 repair buffers, 113 hold buffers;
                                 setup +15.93 ps, hold -1.95 ps, as
                                 release 1.10
top detailed route               0 markers at the end; 647,701 um
                                 (release 1.10: 647,704 um); 87 min
top ECO repair                   as release 1.10: exit setup +17.64 ps,
                                 hold +20.01 ps (estimate); 1,994 new or
                                 resized cells, 3,919 nets touched, 585
                                 clock nets' wires kept
top ECO route round 1            every signal net routed again on its
                                 guides (20,512), the 585 clock nets held
                                 as obstructions with 2,601 end-of-line
                                 keep-out obstructions at their line ends
                                 on M4 and M5: 11,193 markers after the
                                 first iteration, 34 at the end of the
                                 thirtieth (17 shorts, 16 metal spacing,
                                 1 end-of-line keep-out), each between a
                                 signal net and an obstruction on M4,
                                 along y 158.23 to 158.28 um and 221.83 to
                                 221.88 um; 80 min at 14 threads
top ECO route rounds 2 to 5      round 2 released the 68 held nets at
                                 those markers (100 nets lost their
                                 wires) and ended at 0 markers; the checks
                                 with every net regular after rounds 2,
                                 3, 4 and 5 kept 9, 5, 1 and **0** markers
                                 between a routed and a held net (358,
                                 352, 348 and 347 in all, the others
                                 within one net or between two routed
                                 nets), each round releasing the nets
                                 that the check before named; none was a
                                 full round. 14 clock leaf nets of SRAMs
                                 were released around markers. Release
                                 1.10's checks had kept 58 and then 73
                                 markers, nearly all against clock nets,
                                 and stopped
top Vt stage                     worst setup +12.3 ps on the routed
                                 extraction, 0 cells swapped; port
                                 registers within +30.1 ps (553,
                                 ``core_clk``) and +12.6 ps (74,
                                 ``cfg_clk``) of their mean
top hold ECO stage               no endpoint under its 5 ps margin,
                                 nothing changed, no route
================================ =========================================

The top's stages from its global placement to its GDS took 237 min
(17:48 to 21:45 UTC).

Sign-off of vbs_top
-------------------

``signoff run signoff/vbs_top.toml -j 12 --record`` from 21:45 UTC, beside
the own checks: **FAIL**, 25 groups passed; failed: routing, electrical;
open: levels (51 min 12 s; ``drc`` the last, 3,063 s). Figures: setup
+12.3 ps, hold +8.0 ps, 648,098 um of wire, 235.7 mW, 1,514 cycles a
histogram, 183 for the block, IR drop 1.54%, 12,692 cells of the top's own
logic (12,797 with buffers and ties, bar 18,000).

============================== ============================================
group                          result
============================== ============================================
routing                        FAIL: 3 markers, end-of-line keep-out on M3
                               between ``clknet_leaf_58_u_collector.queue_clk``
                               and ``u_ingest.data_south_q[137]`` at
                               (290.30 to 290.32, 140.80) um; the flow's
                               keep-out obstructions cover M4 and M5 only
                               (release 1.10: 75 markers)
lvs                            PASS (release 1.10: one short)
drc                            PASS on the 320 windows run (release
                               1.10: 16 markers)
electrical                     FAIL: 4 pins over the 320 ps slew limit at
                               SS, ``_13869_/C`` 330.3 ps, ``_13868_/B``
                               330.0 ps, ``_14001_/C`` 323.4 ps and
                               ``_14000_/B`` 323.4 ps (release 1.10: 7,
                               worst 408.9 ps): the two loads each of
                               ``net8729`` and ``net8800``, each driven
                               by a BUFx10 repeater (``wire8729``,
                               ``wire8800``) over 162.5 and 163.6 um of
                               height, 175.5 and 175.1 um of wire
slack                          PASS (36 of 36): ``func`` setup +12.3 ps at
                               SS (``s_axil_araddr[8]`` to
                               ``u_regs.rdata_q[10]``), hold +8.6 ps at SS
                               (``s_axis_tdata[53]`` to
                               ``u_ingest.low_q[53]``), +13.5 ps at TT and
                               +8.0 ps at FF (``s_axis_tdata[7]`` to
                               ``u_ingest.data_south_q[135]``); ``shift``
                               setup +782.7 ps at SS (``cfg_rst_n``'s
                               bound); ``scan_en`` +2,253.2 ps at SS
                               against its 5,000 ps bound (1,575.5 ps to
                               ``u_tile_4``'s pin, whose view adds a
                               1,171 ps setup arc), +2,763.8 ps at TT,
                               +3,015.2 ps at FF
levels                         OPEN: the tile's run is OPEN
clocks, ir, mutants, power,    PASS
bench, coverage, equiv, rtl,
gatesim, macros, crossings,
grid, parasitics, corners,
placement, structure, design,
size, sdc, constrained,
exceptions
============================== ============================================

Sign-off of vbs_tile
--------------------

``signoff run signoff/vbs_tile.toml --record``: **OPEN**, 25 passed; open:
``mutants`` (13 of 20 control mutants caught, 65% against 70%; the seven
survivors and their causes as in ``signoff/pending``). The size check
passes at the planned cells: 41,470 cells, buffers and ties aside, against
1.5 times 28,000. In the ``shift`` mode ``scan_en`` is the worst setup
path, +1,019.5 ps at SS, +1,373.8 ps at TT and +1,561.0 ps at FF: its net
inside the tile is a chain of 35 buffers, 1,362 ps from the pin to the last
SE pin at SS. Every other figure as in release 1.5.

Hand-off constraints
--------------------

On the release's routed tile, ``make handoff`` at 688be5a wrote the six
tile SDC files (``func`` and ``shift`` at SS, TT and FF; 9 min 23 s for
them with their netlist and SPEF, at 2 threads beside the top's ECO
route), and each read back in OpenSTA alone with the same slacks as the
writing session and as sign-off's slack items (``func`` SS: setup
+26.8 ps, hold +14.4 ps, inputs +157.3 ps and +14.7 ps, outputs +160.2 ps
and +88.2 ps) and the same reference pins as sign-off's own session. The
reference register of ``core_clk`` and its clock arrival after the pin:
``g_lane[1].u_model/bin_q[0][101]_reg/CLK`` 214.1 ps at SS,
``g_lane[1].u_model/interp_pair_q[0][44]_reg/CLK`` 159.1 ps at TT and
``u_cfar/stage3_shape[1]_reg/CLK`` 128.1 ps at FF, each at the mean of the
tile's registers to 0.1 ps. ``make handoff-sdc-fault`` made two bad inputs
from the SS file, the input budgets 100 ps shorter and another register as
the reference, and the check failed on each ("input_setup: 257.3 ps read
alone, 157.3 ps in the writing session"; "reference pins differ").

Own checks
----------

==================== ========================================================
check                result
==================== ========================================================
clock report         PASS: against the tiles' register arrival, at SS
                     ``core_clk`` registers +10.5 ps, ``cfg_clk`` registers
                     +0.2 ps, SRAM clock pins -0.9 ps; at FF -5.0, -16.1
                     and -0.4 ps
scan flush           PASS: 20 chains, 56,550 flops, 3,482 shift cycles on
                     the final netlists (751 s); the tile alone 4 chains,
                     6,724 flops
four-state           PASS on the final netlists
check-final          PASS: channels hold only repeaters, taps and fill;
                     SLVT 0.1% (523 of 394,467 logic cells of the block);
                     port registers within their bounds
flat accumulators    PASS: 40 loops, single cycle, no exception; at SS
                     setup +43.1 ps, hold +83.9 ps; at FF hold +38.8 ps
==================== ========================================================

Flat timing of both routed levels (``make flat-timing``, 14 min 28 s):
PASS, at SS setup +12.3 ps and hold +8.6 ps, at FF hold +5.0 ps; every
group (accumulator, feeder, result, control, boundary) without a failing
endpoint, the port budgets counted from the top's sign-off references.

``make handoff RUN_NAME=release_1_11`` at 4f9aed8, pointed at the release's
build folders, wrote the 28 hand-off files of both levels with their
checksums into ``MANIFEST.txt`` (59 s for the views not yet written).

The top's six hand-off SDC files (``func`` and ``shift`` at SS, TT and FF)
read back in OpenSTA alone with the writing session's slacks, which are
sign-off's (``func`` SS: setup +12.3 ps, hold +8.6 ps, outputs +62.2 ps
and +158.8 ps), and with the reference pins of sign-off's sessions; the
references and their arrival are in the integration notes (Clocks).
