Release 1.10
============

Release 1.10 is the flow of release 1.9 with the top's scan chains ordered
by clock gate (ea95d8f, ``runs/top_clock_ports_19.rst``, ``top_scan_19``):
the first build of the held nets as obstructions in the ECO's route
(e92ea4f), the clock port buffers (d4af232), the release of held clock leaf
nets and of held nets at obstruction markers (03b25eb) and the new chain
order, from the tile's synthesis to the top's sign-off.

How it was built
----------------

A first start from ea95d8f at 00:55 UTC on 27 December 2026 was lost
with its machine during the top's detailed route; the figures read from
its logs up to then (tile sign-off, the top's tree stage and global
route) equal those below. The release was started again from a clean
clone of 0ecf03f (ea95d8f and the records of release 1.9) with an empty
build folder and an empty HOME: ``make -j2 signoff`` at 02:33 UTC, at the
flow's fixed 8 threads a stage, on the 15-core machine, beside a local CI
run of the same commit (``CI_CORES=6``) until 03:00.

Figures
-------

================================ =========================================
stage                            figures
================================ =========================================
tile sign-off (``--record``)     OPEN on the control-logic mutants alone
                                 (13 of 20); setup +26.8 ps, hold
                                 +3.2 ps (FF), 42,299 cells, 11,145 um2,
                                 17.6 mW, 1,398 cycles a histogram; as
                                 release 1.5 (776 s for the mutant group)
top scan stitching               chain 16: 861 flops, 10 gate groups, 9
                                 shift paths between two gates; chain 17:
                                 863, 4, 3; chain 18: 861, 8, 7; chain 19
                                 (``cfg_clk``): 173, 2, 1
top tree-stage repair            1,458 hold buffers; setup +10.44 ps,
                                 hold +9.60 ps (estimate), as trial
                                 ``top_scan_19``
top global route with repair     476 repair buffers, 113 hold buffers;
                                 setup +15.93 ps, hold -1.95 ps
top detailed route               0 markers after the sixth iteration
                                 (2,458 after the first); 647,704 um,
                                 302,772 vias; 53 min, peak 16.0 GB
top ECO repair                   entry setup -29.63 ps, hold -10.70 ps on
                                 the routed extraction; 72 detoured or
                                 slow long nets split, 29 far-load groups
                                 buffered, 17 drivers upsized, 48 + 27
                                 delay cells, 69 delay cells with far
                                 loads buffered; 1,994 new or resized
                                 cells, 3,919 nets touched, 585 clock
                                 wires kept; exit setup +17.64 ps, hold
                                 +20.01 ps (estimate)
top ECO route round 1            every signal net routed again on its
                                 guides, the 585 clock nets held as
                                 obstructions: 11,106 markers after the
                                 first iteration, 0 at the end, 47 min;
                                 its check with every net regular: 497
                                 markers, 58 between a routed and a held
                                 net (31 end-of-line keep-out, 15 corner
                                 spacing, 9 end-of-line spacing, 3 metal
                                 spacing; 55 on M4), most against a
                                 clock net
top ECO route round 2            28 nets routed again, 2 held clock leaf
                                 nets among them; ended after 30
                                 iterations at 11 markers, all at one
                                 place on M2 (295.69, 183.67 um) between
                                 ``net11389`` and obstructions, with no
                                 held net within 0.1 um
top ECO route round 3            every signal net routed again, since
                                 round 2's route had left markers (3 is a
                                 full round); 0 markers at the end, 46
                                 min; its check: 73 markers between a
                                 routed and a held net, more than round
                                 1's 58, so the stage stopped routing
                                 (``reports/5_4_check_r3.rpt``)
top Vt stage                     entry setup -6.92 ps, hold +1.15 ps
                                 (flow's timer on the routed
                                 extraction); 14 cells to super-low Vt;
                                 setup +30.15 ps
top hold ECO stage               2 new or resized cells, 4 nets routed
                                 with every other net held as special
                                 wires: no marker of the route's own,
                                 hold +8.08 ps; its check with every net
                                 regular: 2 markers between a net routed
                                 here and a held one
                                 (``reports/5_6_hold_check.rpt``)
================================ =========================================

Each of the 73 markers of round 3's check lay between a signal net and a
clock net held as obstructions: 42 end-of-line keep-out, 15 corner
spacing, 11 end-of-line spacing, 4 metal spacing and 1 short, 65 of them
on M4, 5 on M5 and 3 on M3. Only 2 of the clock nets named are leaf nets,
which the partial rounds release; the others are trunk and branch nets
that the flow keeps. Round 2's 11 markers all lay at one place between
``net11389`` and obstructions of a held clock trunk net, which the
release of held nets at obstruction markers leaves held.

Sign-off of vbs_tile
--------------------

``signoff run signoff/vbs_tile.toml --record``: **OPEN**, 25 passed; open:
``mutants`` (13 of 20 control mutants caught, 65% against 70%; the
seven survivors and their causes as in ``signoff/pending``). Every figure
as in release 1.5: setup +26.8 ps at SS, hold +3.2 ps at FF, 42,299
cells, 11,145 um2, 17.6 mW, 1,398 cycles a histogram; routing, DRC
(36 of 121 windows) and LVS pass.

Sign-off of vbs_top
-------------------

``signoff run signoff/vbs_top.toml --record``: **FAIL**, 23 groups passed;
failed: routing, drc, lvs, electrical; open: levels (3,475 s for the
``drc`` group, the last to end). Figures: setup +32.1 ps, hold +9.0 ps,
652,235 um of wire, 235.8 mW, 1,514 cycles a histogram.

============================== ============================================
group                          result
============================== ============================================
routing                        FAIL: 75 markers, the 73 of the ECO route's
                               last check and the 2 of the hold ECO
                               stage's check (corner spacing on M2
                               between ``s_axis_tdata[64]`` and
                               ``s_axis_tdata[76]``, on M3 between
                               ``net17307`` and ``net8801``); the short
                               among them fails the ``shorts`` item too
drc                            FAIL on the 320 windows run of 1,598: 1
                               M2.S.6 and 1 M3.S.6 (corner to corner) at
                               the hold ECO stage's two markers, 12 M4.S.2
                               and 2 M5.S.2 (spacing, 40 nm) at markers
                               of the ECO route's check between signal
                               nets and held clock nets
lvs                            FAIL: 1 short,
                               ``clknet_2_3__leaf_u_ingest.north_clk`` to
                               ``u_ingest.data_north_q[220]`` on M4 at
                               (204.41, 195.56) um, a marker of round 3's
                               check
electrical                     FAIL: 7 pins over the 320 ps slew limit at
                               SS (``place10037/A`` 408.9 ps,
                               ``hold16638/Y`` 382.0 ps, ``place9629/A``
                               380.7 ps, four AND inputs ``_19487_`` to
                               ``_19500_`` at 323.7 to 326.3 ps), 2 at
                               TT, 1 at FF; long nets driven by small
                               buffers and routed low, below
slack                          PASS (36 of 36): setup +32.1 ps at SS
                               (``s_axis_tvalid`` to
                               ``u_ingest.done_flags_q[1]``); hold
                               +13.7 ps at SS, +14.3 ps at TT, +9.0 ps at
                               FF (``u_ingest.data_south_q[190]`` to the
                               write data of ``u_sram_6_0``)
clocks                         PASS (16 of 16)
ir                             PASS
mutants                        PASS (2 of 2, 2,481 s)
power, bench, coverage,        PASS
equiv, rtl, gatesim, macros,
crossings, grid, parasitics,
corners, placement, structure,
design, size, sdc,
constrained, exceptions
============================== ============================================

The nets of the slew misses, read from the final database (driver,
wire by layer, bounding box of the pins):

====================== ===================== ==========================================
pin over the limit     driver                wire
====================== ===================== ==========================================
``place10037/A``       BUFx2, 1 load         M2 105.0 um, M3 55.2 um; pins 105.0 um apart
``hold16638/Y``        HB4xp67, SRAM write   M2 34.8, M3 38.0, M7 9.9 um; pins 34.4 um
                       data pin              apart
``place9629/A``        BUFx3, 3 loads        M2 31.2 to M7 19.8 um, 234 um in all; pins
                                             118.6 um apart
``_19500_/A1``         BUFx3, 2 loads        M2 107.0, M3 15.7 um; pins 107.5 um apart
====================== ===================== ==========================================

Three are a tile's width of wire on M2, the layer of the highest
resistance, behind a BUFx2 or BUFx3. The ECO route's rounds 1 and 3 route
every signal net again; round 3 on guides of a new global route of the
whole design, so nets that the ECO's repair did not change, and that it
timed on their routed wires, can come back on other layers. The delay
cell ``hold16638`` drives a load 34 um away, over the 20 um at which the
ECO's repair buffers a delay cell's far loads, and its wire is more than
twice the distance. Not done: a slew repair after the ECO's route, or
guides for the unchanged nets taken from their wires before the round.

Own checks
----------

==================== ========================================================
check                result
==================== ========================================================
clock report         PASS at SS: against the tiles' register arrival
                     (470.9 ps), ``core_clk`` registers +14.6 ps (spread
                     63.4 ps), ``cfg_clk`` registers +8.9 ps, SRAM clock
                     pins +3.6 ps; at FF -2.7, -10.1 and +2.5 ps
                     (release 1.8: ``cfg_clk`` +30.3 ps at SS, a miss)
scan flush           PASS: 20 chains, 56,550 flops, 3,482 shift cycles
                     on the final netlists (989 s); the tile alone 4
                     chains, 6,724 flops
four-state           PASS on the tile's and the top's final netlists
check-final          PASS at both levels: utilization 61.8% (tile) and
                     55.0% (top), channels hold no cell but repeaters,
                     taps and fill, SLVT 0.1%, port registers within their
                     bounds
flat accumulators    PASS: 40 loops, single cycle, no exception; at SS
                     setup +43.1 ps, hold +83.9 ps; at FF hold +38.8 ps
flat timing          PASS: at SS setup +32.1 ps, hold +13.7 ps; at FF hold
                     +5.0 ps; every group (accumulator, feeder, result,
                     control, boundary) without a failing endpoint
==================== ========================================================

``make -j2 signoff`` took 331 min 41 s and ended with an error, as it
does when a level's run fails; ``make -j2 handoff`` then wrote the
hand-off views in 84 s.

Trials on the ECO route's round-3 database
------------------------------------------

``top_ko_110`` (6 threads, release 1.10's ``5_4_eco_r3.odb`` and its
check): round 4 releases the nets that the check's 73 markers name (29
signal nets and 2 clock leaf nets, 31 in all) and holds every other net
as obstructions, and each line end of a held clock wire on M4 and M5
(an edge under the 0.025 um end-of-line width that no other shape of the
net continues) gets an obstruction over the technology's end-of-line
keep-out region (0.048 um behind and beyond the edge, 0.02425 um beside
the wire): 2,585 such obstructions. The route came from 409 markers after
its first iteration to 1 at its end (metal spacing on M2 between the
released clock leaf net ``g_feeder[4].u_feeder.pass_clk`` and held
shapes), in 16.7 min at a peak of 19.2 GB; run a second time from the same
inputs, it ended the same. Its check with every net regular: 414 markers,
7 of them between a routed and a held net, none against a clock net (6
end-of-line keep-out and 1 end-of-line spacing, at two places between two
signal nets), where round 3's check had kept 73, each against a clock
net. Round 5 from that check released the 4 signal nets that its
markers name (both nets of each, held ones included), with 2,601 keep-out
obstructions: 28 markers after the first iteration, 0 at the end of the
third, 1.7 min at a peak of 5.8 GB; its check with every net regular:
407 markers, **0 between a routed and a held net** (the others lie
within one net or between two nets that a round routed, which sign-off's
routing check has not reported). The flow now builds these obstructions
(a5b0245); no release has built it yet, and this trial's database has
had no fill, Vt, hold or final stage and no sign-off run.

A round 4 without them (the flow as released, its stall rule left out) was
stopped during its route to free the cores for ``top_ko_110``; it decided
nothing.
