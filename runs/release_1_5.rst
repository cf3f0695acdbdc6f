Release 1.5
===========

Release 1.5 is commit bff0c3f: the flow of release 1.3 with the ECO
stage's split of nets (a BUFx12f halfway on nets of one driver and one
load that are detoured, or long and slow by their wire alone), the data
inputs' 15 ps of extra hold margin in the ECO's repair (c15ad59), and the
split read on every routed net before the ECO's own repair (067c2d4,
``runs/top_eco_13.rst``, ``runs/top_eco_14.rst``). From a clean clone of
that commit, with an empty build folder, ``make -j2 signoff`` built both
levels from the RTL to GDS, ran a whole ``signoff run --record`` of each
level and the project's own checks. The run started at 00:13 UTC on 26
December 2026 on the 15-core machine, at the flow's fixed 8 threads a
stage, with trial runs and a local CI run beside it for parts of the
time. Every stage ran once.

Release 1.4 (commit 7c12ce3, whose ECO split nets of any fanout) was
started at 22:50 UTC and stopped during the top's detailed route, once
``top_eco_14`` had shown that its ECO left eight loads over the slew
limit; its tile runs had ended with the figures below (``--record`` OPEN
on mutants, ``--release`` FAIL on mutants in 660 s).

**Neither level is signed off at release 1.5.** The tile is OPEN on its
control-logic mutant score alone, as at release 1.3. The top FAILs on one
group, ``slack``: hold at FF misses by 6.6 ps at
``u_ingest.channel_q[2]`` from ``s_axis_tuser[2]`` (and by 0.5 ps at
``u_ingest.low_q[12]`` from ``s_axis_tdata[12]``, 0.2 ps at TT). The
``electrical`` group, which failed release 1.3 on five pin slews, passes:
no pin is over the 320 ps limit. Routing, LVS and DRC are clean,
and port skew and clock slew pass. Of the own checks, the clock report
fails (``cfg_clk`` registers +33.9 ps from the tiles' register arrival at
SS, against 30 ps), and flat timing fails on hold: -17.7 ps at SS on
eight input paths into ``u_ingest.low_q``, and -4.8 ps at FF at
``u_ingest.channel_q[2]``. Scan flush, four-state, check-final and the
accumulator loops pass.

Build
-----

============================== ========= ==================================
stage                          ended     figures
============================== ========= ==================================
tile synthesis to placement    00:17     42,299 cells, as ``tile_route_2``
tile tree, routes, GDS, views  00:50     0 markers after the 7th detailed
                                         route iteration; views one
                                         corner a session
tile ``signoff run --record``  01:03
top synthesis to placement     00:55
top trees and alignment        00:57
top tree-stage repair          00:58     setup +14.42 ps, hold +6.73 ps
                                         (4,036 hold buffers)
top global route with repair   01:13     0 overflowed edges; setup
                                         -51.2 ps before repair, -10.1 ps
                                         after; hold -16.4 ps
top detailed route             02:12     0 markers after the 8th
                                         iteration (13,466 after the first)
top ECO                        02:14     setup -28.1 to -12.4 ps, hold
                                         -20.0 to +10.0 ps; 117 nets
                                         split, 49 drivers upsized, 142
                                         hold buffers
top ECO's route                03:15     0 markers after the 12th
                                         iteration (14,532 after the first)
top Vt stage                   03:16     setup +1.7 ps and hold -8.8 ps
                                         on entry (flow's timer); 2 clock
                                         buffers and 9 cells to super-low
                                         Vt; setup +32.7 ps, hold -6.5 ps
top final, GDS                 03:17
top ``signoff run --record``   03:55     beside the own checks (-j2)
============================== ========= ==================================

The tile repeats release 1.3. The top's stages up to the tree stage's
repair wrote the same databases as release 1.3's (same checksums up to
the alignment, the same figures in the tree stage's log), except that the
tree stage's mirroring of cells flipped 10,219 cells against 10,221
there. That stage does not repeat (four runs of it on this release's
aligned database wrote four different databases, all the same before the
mirroring), and the global route read -51.2 ps of setup before repair
here against +13.6 ps in release 1.3. The mirroring has been removed from
the flow after this release (8d2af6b).

The ECO's setup repair reached +18.5 ps, but its hold repair then put a
BUFx2 (``hold18111``, 20.8 ps at SS) on ``s_axis_tlast`` ahead of its
input buffer, and the paths from it to ``u_ingest.done_q[8]`` and its
neighbours ended at -12.4 ps on the repair's estimate.

Sign-off of vbs_tile
--------------------

``signoff run signoff/vbs_tile.toml --record``: **OPEN**, 26 groups passed,
open: ``mutants`` (13 of 20 control mutants caught, 65% against 70%). The
figures repeat release 1.3: setup +26.8 ps at SS, hold +3.2 ps at FF,
42,299 cells. ``--release``: **FAIL** on ``mutants`` alone (653 s).

Sign-off of vbs_top
-------------------

``signoff run signoff/vbs_top.toml --record``: **FAIL**, 27 groups passed;
failed: slack; open: levels.

============================== ============================================
group                          result
============================== ============================================
routing                        PASS: no router marker; 714,059 um of wire
lvs                            PASS
drc                            PASS: no marker of the judged rules
slack                          FAIL: hold -6.6 ps at FF
                               (``s_axis_tuser[2]`` to
                               ``u_ingest.channel_q[2]``, 2 endpoints,
                               the other ``u_ingest.low_q[12]`` from
                               ``s_axis_tdata[12]``), -0.2 ps at TT
                               (``low_q[12]``), +0.6 ps at SS; setup
                               +32.8 ps at SS (``s_axis_tvalid`` to
                               the enable of ``u_ingest``'s south clock
                               gate)
clocks                         PASS: port skew 40.7 ps against 47.15 ps;
                               clock slew 40.9 ps against 60 ps; clock
                               skew 63.9 ps
electrical                     PASS: no pin over the 320 ps slew limit
levels                         OPEN: the tile's own run is OPEN
every other group              PASS
============================== ============================================

Figures of this run: static IR drop 1.54% at worst, power 236.0 mW in the
workload run at TT, 1,514 tile cycles and 183 block cycles per histogram in
the top bench.

Own checks
----------

============================== ============================================
check                          result
============================== ============================================
clock report                   FAIL at SS for the top: ``cfg_clk``
                               registers +33.9 ps from the tiles' 496.7 ps
                               (bound 30 ps; release 1.3 +25.9 ps);
                               ``core_clk`` registers spread over 65.3 ps,
                               +9.7 ps; SRAM clock pins -20.6 ps. The tile
                               passes (spread 33.3 ps). FF was not reached,
                               since the report stops at the first failing
                               corner
scan flush                     PASS: tile 4 chains, 6,724 flops; top 20
                               chains, 56,550 flops
four-state                     PASS: tile 2,800 and top 3,229 samples, no
                               unknown
check-final, tile              PASS
check-final, top               PASS: ``s_axil`` registers within 171.3 um
                               of the south edge (bound 175.3 um),
                               utilization 55.0%, channels, SLVT share
flat timing                    FAIL: at SS setup +32.2 ps, hold -17.7 ps
                               at eight ``u_ingest.low_q`` and
                               ``data_north_q`` endpoints from
                               ``s_axis_tdata``; at FF hold -4.8 ps at
                               ``u_ingest.channel_q[2]``
flat accumulators              PASS: 40 loops single-cycle with no
                               exception, setup +43.1 ps, hold +83.9 ps at
                               SS and +38.8 ps at FF
============================== ============================================

Causes of the misses
--------------------

Slew. No pin is over the limit; the two-pin split (117 nets on this
database) removed the repeater nets around the keep-out and the straight
nets over the lower SRAM row from the list.

Hold at the stream inputs. The three endpoints are port registers of the
stream, timed from the input budget's reference register, the
``core_clk`` register nearest the mean clock arrival. The ECO routed every
net again, clock nets included, on their earlier guides: at its repair
hold stood at +10.0 ps on the estimate, and the routed database read
-8.8 ps on entry to the Vt stage. ``u_ingest.channel_q[2]`` is clocked
by ``clkbuf_leaf_26_core_clk_regs``, a BUFx8 of 60.2 ps at FF on a 7 fF
net, 79 ps after the reference register (``u_ingest.done_q[9]``), so a
path of two hold buffers and an input buffer from ``s_axis_tuser[2]``
misses by 6.6 ps. The stream's control inputs (``tvalid``, ``tlast``,
``tuser``) are left out of the ECO's extra 15 ps of input hold margin,
because their paths also hold the top's least setup slack; the Vt stage
then recovered setup to +32.7 ps, so that margin has room now. The
``s_axis_tdata[12]`` path had the extra margin and still lost it in the
route (-0.5 ps at FF).

The ECO's own setup. Its setup repair ended at +18.5 ps, and its hold
repair then put a BUFx2 (``hold18111``, 20.8 ps at SS) on ``s_axis_tlast``
ahead of its input buffer, which left ``u_ingest.done_q[8]`` at -12.4 ps
on the repair's estimate; the Vt stage recovered it.

Clock report. ``cfg_clk`` registers +33.9 ps from the tiles' register
arrival at SS against +25.9 ps in release 1.3, on a tree that the ECO
routed again; port skew, which sign-off judges, passes.

Flat timing at SS. The flat view takes the input budgets' reference
register at the mean clock arrival over every register, the tiles' 8 x 6,724
among them, and on this release that register is clocked about 18 ps
before the top's own (``u_ingest.strobe_q[9]`` in sign-off at SS), so the
input paths that the top's sign-off passes by 0.5 to 20 ps read -17.7 to
-2.4 ps. The budget that sign-off writes for the top (its effective
constraints, which name the reference pin) is the one an integrator
receives; the flat check would have to time with that reference to judge
the same budget, which it does not yet do.

Hand-off
--------

``make signoff`` returned 2 at 03:54, 13,308 s after its start, for the
top's FAIL, the clock report and flat timing. ``make handoff
RUN_NAME=release_1_5`` then wrote every view of both levels in 106 s; its
manifest names commit bff0c3f. The top's ``signoff run --release`` was
started after it and was stopped unfinished when this record was written.

After this release
------------------

* The tree stage's mirroring was removed (8d2af6b), since it does not
  repeat. Run ``top_tree_nm`` repeated this release's tree-stage repair
  and global route without it, at 6 threads: tree stage setup +12.4 ps,
  hold +8.3 ps; global route setup +4.1 ps before repair and +23.7 ps
  after it, hold -25.0 and -21.5 ps (this release at 8 threads: -51.2,
  -10.1 ps setup; -26.5, -16.4 ps hold). It was not routed.
