Trial top_eco_17: hold, slew and clock wires through the ECO stages
=====================================================================

Release 1.6's top missed hold at FF by 4.0 ps on three endpoints, had one
pin at 389 ps against 320 ps, and 57 of its 586 clock nets were routed
again by the ECO's route although none of their pins had changed. This
record covers the trial runs that shaped the ECO changes of ac73bbb,
60a79fb and aa4e2f1, all on release 1.6's routed and filled database
(``5_3_fill.odb``) and its extraction (``5_4_eco_in.spef``), with the
scripts of those commits, in trial folders beside release 1.7 (6 threads
for the routes, 4 for the repairs; other runs shared the machine). None of
these runs went through sign-off: the figures below are OpenROAD's own, on
the flow's extraction, with ``constraints/vbs_top_func.sdc``.

Release 1.6's misses, read at their cause
-----------------------------------------

Hold. The ECO stage repaired hold to +10.0 ps at FF on its estimate (the
routed extraction for unchanged nets, M6's wire for changed ones); its
route then lays every signal net anew, and the Vt stage entered at
-4.97 ps. The worst path, ``u_result_stage_0.data_q[51]`` to the scan input
of ``g_feeder[0].u_feeder.offer_flags_q[0]``, is a scan hop between clock
branches: the launching register sits behind the result stage's clock gate
(clock at 280.1 ps at FF), the capturing one at the end of the
``core_clk_regs`` tree (362.8 ps), and four hold buffers carry the
difference.

Slew. ``place9416/A`` is the far load of ``net12945``, driven by
``wire12946`` at (201, 201) um, 140 um east of it, with a hold buffer
beside the driver as its second load. The ECO's split of slow long nets
took nets of one load only; this one read 452 ps on the ECO's own
extraction, was left alone, and read 389 ps at sign-off.

Clock wires. The ECO stage's incremental global route rips up nets through
its overflow, and a ripped-up net loses its routed wire, clock nets
included.

The runs
--------

``top_eco_17`` (scripts of ac73bbb). The ECO's hold repair with a 20 ps
margin (``ECO_HOLD_MARGIN_PS``) and a split of far loads on nets of several
loads. With the two-pin rule's threshold (a wire share of slew over
150 ps) the split took 331 loads on 264 nets; with a load slew over 250 ps,
as committed, 62 groups. The repair then read setup +11.3 ps and hold
+20.0 ps on its estimate. Against release 1.6's database it added 2,776
cells (2,612 hold buffers, 94 two-pin splits, 62 far-load buffers, 8 slew
buffers) and resized 31; 5,338 nets were touched. The incremental global
route then took the wires of 224 of the 586 clock nets, so the route's
first round held only 362. The route was stopped after its first iteration
in favour of the next run.

``top_eco_17b`` (scripts of 60a79fb, the same repair). The clock wires are
detached from their nets for the incremental global route and attached
again after it: 586 of 586 kept. The ECO's route then went from 11,776
markers after its first iteration to none in 71 minutes, one round, and no
held clock net changed. The Vt stage entered at setup -11.56 ps and hold
+0.42 ps and left setup at +13.68 ps (18 cells to super-low Vt). At FF the
three worst hold endpoints on the flow's extraction:

=========================================================== ==========
endpoint (FF, hold, after the ECO's route)                  slack
=========================================================== ==========
``g_feeder[5].u_feeder.offer_channel_q[1]`` scan input      +0.42 ps
``g_feeder[0].u_feeder.offer_channel_q[6]`` scan input      +0.45 ps
``u_ingest.channel_q[5]``                                   +4.04 ps
=========================================================== ==========

The first is a scan hop from ``g_feeder[4].u_feeder.select_1_q[2]``
(clock 273.8 ps) to ``g_feeder[5]`` (clock 332.8 ps) over an 11.4 fF net
without a hold buffer: the hold repair saw it above its margin on the
routed extraction of release 1.6, and the new route of that net was
faster. With the clock wires kept, the repair's 20 ps margin still lost
19.6 ps through the ECO's route: the loss comes from routing every signal
net again, not from the clock.

No pin at SS was over the slew or capacitance limit after the ECO's route.

``top_hold_17`` (scripts of aa4e2f1, on ``top_eco_17b``'s Vt database).
The hold ECO stage (``5_6_hold``) extracts the routed database in a
session of its own, repairs hold under 5 ps on that extraction, and routes
only the changed nets with every other net held. It found 4 endpoints,
added 4 hold buffers and routed 8 nets (4, 1, 1 and 0 markers over its
iterations), with no antenna violation. On the final database's
extraction (``flow/final.tcl``):

============================= ================ ================
worst hold                    before the stage after the stage
============================= ================ ================
FF                            +0.42 ps         +5.49 ps
SS                            +20.38 ps (1)    +20.45 ps
============================= ================ ================

(1) On the ECO route's database, before the Vt stage; the hold stage's own
entry reading (+0.42 ps) is the worst over both corners.

The worst FF endpoint after it is the scan input of
``g_feeder[0].u_feeder.offer_flags_q[0]``, at the repair's own estimate.

Open
----

The scan hops between clock branches (result stages to ``g_feeder[0]``,
feeder to feeder) carry up to 83 ps of clock skew at FF with chains of
hold buffers; a chain order that keeps hops within a branch, or lockup
latches, would remove that load. Not done.
