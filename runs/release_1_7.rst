Release 1.7 (not finished)
==========================

Release 1.7 is the flow with the SRAM clock branch aimed 15 ps after the
tiles' registers, the ECO stage's 20 ps hold margin and far-load split
(ac73bbb), the clock wires kept through the ECO's global route (60a79fb),
the hold ECO stage after the Vt stage (aa4e2f1) and round 2 of the ECO's
route releasing only the nets that the markers name (863a847). It did not
reach the top's final database: its ECO route had not converged when this
record was written, and no sign-off run of the top was made. The last
complete build stays release 1.6 (``runs/release_1_6.rst``).

How it was built
----------------

A clean clone of ac73bbb with an empty build folder started ``make -j2
signoff`` at 12:11 UTC on 26 December 2026 on the 15-core machine, at the
flow's fixed 8 threads a stage, with trial runs (``runs/top_eco_17.rst``)
and a local CI run beside it. The clone then moved to later commits, each
changing only files of stages that had not run yet:

======== =============================================================
time     event
======== =============================================================
12:11    clean clone of ac73bbb, ``make -j2 signoff`` starts
12:48    clone moved to 60a79fb (``flow/eco_top.tcl`` only), while the
         top was at synthesis
12:59    tile ``--record`` ends (OPEN); tile ``--release`` ends 13:10
         (FAIL on mutants, 676 s)
14:11    the top's ECO stage starts (extraction, then repair)
14:25    the ECO's route starts, round 1 (clock nets held)
16:04    round 1 ends at one marker after 30 iterations; round 2
         releases the marker's two nets and the 177 nets within 1.5 um
16:16    round 2 stopped at 653 markers after 8 iterations; clone moved
         to 9b1777e, the stage resumed at round 2 on round 1's database
         (``ECO_ROUTE_FIRST_ROUND=2``), releasing the signal net alone
16:24    stopped at 12 markers against the held clock leaf wire; clone
         moved to 863a847 and resumed at round 2, releasing both nets
16:33    round 2 ends at 2 markers; round 3 releases 320 nets around
         them and reads 2,288 markers after its first iteration, 1,407
         after its second and 865 after its seventh (16:52)
======== =============================================================

The tile and the top up to the ECO stage's repair are those that 863a847
builds: no file that those stages read changed after ac73bbb, other than
``flow/eco_top.tcl`` before the top's placement. The list of released nets
(``5_4_eco_released.txt``) kept the 177 names of the first round 2, which
the later rounds appended to.

Figures
-------

From the flow's own logs and, where named, the project's clock report;
none of these is a sign-off figure.

================================ =========================================
stage                            figures
================================ =========================================
tile ``--record``                OPEN on mutants alone; every figure as in
                                 release 1.6 (setup +26.8 ps, hold +3.2 ps
                                 at FF, 42,299 cells, 17.6 mW)
top clock tree, alignment        SRAM branch 11 delay buffers (10 in
                                 release 1.6); estimate: registers
                                 +18.1 ps, SRAM pins +8.0 ps from the
                                 target
top tree repair (``4_cts``)      setup +12.4 ps, hold +2.0 ps
top global route                 setup +19.0 ps, hold -27.4 ps after its
                                 repair, no overflow
top ECO repair                   entry setup -48.6 ps, hold -14.4 ps;
                                 104 two-pin splits, 74 far-load groups,
                                 26 upsized drivers, 266 hold buffers as
                                 the repair counts them, 2,668 new or
                                 resized cells, 5,091 nets touched; exit
                                 setup +14.2 ps, hold +20.0 ps; 587 clock
                                 wires kept through the global route
top ECO route                    round 1: 1 marker (a short on M2 between
                                 ``u_ingest.data_north_q[175]`` and
                                 ``clknet_leaf_3_u_ingest.north_clk``);
                                 round 2: 2 markers (the same signal net
                                 against two held signal nets); round 3:
                                 see the times above
================================ =========================================

The clock report on the routed and filled database before the ECO
(``5_3_fill.odb`` with the ECO stage's extraction) passes at both corners;
release 1.6's same database failed at SS on the SRAM pins:

================================ ============ ============ ============
from the tiles' registers        release 1.6  release 1.7  release 1.7
                                 SS           SS           FF
================================ ============ ============ ============
``core_clk`` registers           -18.3 ps     -7.3 ps      -21.3 ps
``cfg_clk`` registers            +7.2 ps      +11.8 ps     +1.0 ps
SRAM clock pins                  -26.0 ps     -5.6 ps      -1.5 ps
``core_clk`` register spread     n/a          87.1 ps      72.2 ps
================================ ============ ============ ============

What this leaves open
---------------------

The ECO's route holds every net that it does not route as special wires.
With the clock nets alone held, round 1 routes every signal net to one
marker or none (release 1.6: none; release 1.7: one). Each later round that
releases the nets around a marker, every other net held, has stalled: 362
markers on release 1.6 (2,331 nets released), 653 and 1,407 here (177 and
320 nets). The hold ECO stage, routing 8 nets the same way, reached no
marker in ``top_hold_17``. Why the router cannot clear the markers of a few
hundred released nets among held special wires was not found. Round 3's
report after its fifth iteration holds 923 markers (419 shorts, 305
end-of-line keep-out, 77 metal spacing, 58 end-of-line spacing, 64 on
cuts), 598 of them on M2 and M3, all within x 200.9 to 214.8 um and
y 185.6 to 209.1 um, around round 1's short; the nets named most are
released ones (``net13193`` in 41, ``u_ingest.data_north_q[181]`` in 25)
and ``VSS`` (28). The round went on to 865 after its seventh iteration,
and the release run was stopped there.

A trial from round 2's database (``r17``, 12 threads) released only the
nets that the markers named in rounds 3 and 4 as well: round 3 routed 3
nets and ended at 5 markers, and round 4 read 42 after its first
iteration, when the trial was stopped. Every marker of rounds 1 to 3 names
``u_ingest.data_north_q[175]``, each time against another neighbour (the
clock leaf net, then ``net13573`` and ``net13707``, then ``net16151``):
that one net finds no clean path near its pin at about (208.9, 199.8) um
among the held wires. The cells around that pin, and whether the ECO's
new cells crowd it, were not read.
