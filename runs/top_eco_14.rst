ECO stage after release 1.3: long straight nets and their coupling
==================================================================

Two of release 1.3's five loads over the slew limit, ``place11270/A``
(372.5 ps at sign-off) and ``place10241/A`` (348.2 ps), lie on repeater
nets over the lower SRAM row that the ECO stage did not touch. Run
``top_eco_14`` reads why, and takes release 1.3's detailed-routed database
(``5_3_fill.odb``) through the ECO stage of commit 7c12ce3 and the stages
after it up to the Vt stage, at 8 threads a stage. Figures are the flow's
own timer on its extraction (the reading that gave sign-off's slews on
release 1.2).

Cause: coupling after the ECO's route
-------------------------------------

``net11271`` (a ``BUFx2`` at x 165 um driving a ``BUFx2`` at x 60 um,
y 144 um) has the same wire before and after the ECO: 104.9 um on M2 and
29.6 um on M3. Its extracted capacitance rose from 20.4 to 33.4 fF,
because the ECO's route, which routes every net again, put two other
repeater nets (``net11975``, ``net11969``) beside it on M2 for about
100 um (12.1 and 11.9 fF of coupling, against 9.4 fF to one neighbour
before). Its load's slew went from 216.9 to 374.4 ps, and its driver's
from 143.0 to 228.5 ps. ``net10242`` (157 um, most of it on M4) went from
250.7 to 339.4 ps in the same way.

Of the 3,518 nets of 80 um and more that kept their length (within 3%)
and their driver through the ECO of ``top_eco_13``, 142 came out with a
load slew over 1.2 times the one before, 25 over 1.5 times, and the
largest ratio was 1.73 (``net11271``). An upsized driver alone does not
cure such a net, as sizing ``place11271`` on the routed database shows:

========================= ================= ===============
driver of ``net11271``    driver output     load
========================= ================= ===============
BUFx2 (as routed)         228.5 ps          374.4 ps
BUFx4f                    109.2 ps          309.7 ps
BUFx8                     31.2 ps           280.6 ps
BUFx12f                   16.8 ps           270.4 ps
========================= ================= ===============

The wire's own share of the load's slew, sqrt(load^2 - driver^2), was
163 ps on ``net11271`` before the ECO and 296 ps after it.

Change tried (commit 7c12ce3)
-----------------------------

Every routed signal net over 100 um whose wire share exceeds 150 ps (twice
the coupling would then still leave it under the limit) gets a BUFx12f
halfway, as detoured nets already did; and drivers of nets routed over
100 um were upsized from 224 ps (70% of the limit) instead of 256 ps.

============================== ============== ==============
ECO repair (flow, SS and FF)   top_eco_13b    top_eco_14
============================== ============== ==============
nets split                     85             388
drivers upsized                64             231
new or resized cells           498            990
nets given new guides          982            1,947
setup after repair             +23.5 ps       +23.5 ps
hold after repair              +10.0 ps       +10.0 ps
largest legalizer move         34.0 um        54.2 um
============================== ============== ==============

The ECO's detailed route ended with no marker (17,611 after the first
iteration). The Vt stage swapped 8 cells to super-low Vt: setup +23.6 ps
at SS, and hold -8.45 ps at FF.

============================== ============== ==============
figure (flow)                  top_eco_13     top_eco_14
============================== ============== ==============
loads over 320 ps              3              8
worst load slew                426.2 ps       418.4 ps
hold, FF                       +0.07 ps       -8.45 ps
setup, SS                      +23.3 ps       +23.6 ps
============================== ============== ==============

``place11270/A`` and ``place10241/A`` are no longer over the limit. The
eight loads that are:

* six on ``u_ingest.data_north_q`` nets (229, 171, 126, 116, 224) and
  ``net9215``, each with two or three loads on both sides of its driver
  (for example an ``INVx4`` at x 214 um with loads at x 213, 118 and
  283 um). The midpoint between the driver and its loads' centre lay
  beside the driver, so the split gained nothing, and the new nets were
  routed on M2 and M3 (``data_north_q[171]``: 104.8 um on M2) where the
  old ones had run on M6 and M7 (89.3 um on M6). The split of
  ``top_eco_13b``, which these nets entered by the detour rule, has the
  same fault;
* ``place9880/A`` on ``data_north_q[224]`` (an ``INVx4`` that was not
  split), and ``eco_split_156/A``, the first half of a split net.

The hold miss is at ``u_sram_2_1.u_ram/wd_in[161]`` and its neighbours
(-8.45, -7.07, then -3.2 to -1.7 ps at ``u_sram_5_*`` and ``u_sram_6_0``):
the path from ``u_ingest.data_north_q[161]`` runs through ``hold15699``,
a hold buffer that the upsizing from 224 ps turned from a BUFx2 into a
BUFx12f; the repair's estimate had left it at +10 ps.

Fix (commit bff0c3f)
--------------------

The split takes only nets of one driver and one load (103 of the 388),
which are the nets that it was written for (the keep-out's repeater nets
``net8994``, ``net8984`` and ``net9327``, and ``net11271`` and
``net10242``), and the upsizing starts at 256 ps again for every net.

Run ``top_eco_15`` takes the same database through commit bff0c3f's ECO
and the stages after it up to the Vt stage, at 8 threads a stage (beside
release 1.5's tile runs). The ECO split 103 nets and upsized 55 drivers
(507 new or resized cells, 1,001 nets given new guides, setup +23.5 ps
and hold +10.0 ps after repair). Its detailed route ended with no marker
after the 12th iteration (14,741 after the first). The Vt stage swapped 12
cells to super-low Vt.

============================== ============== ============== ==============
figure (flow)                  top_eco_13     top_eco_14     top_eco_15
============================== ============== ============== ==============
loads over 320 ps              3              8              none
worst load slew                426.2 ps       418.4 ps       308.8 ps
hold, FF                       +0.07 ps       -8.45 ps       +1.47 ps
setup, SS                      +23.3 ps       +23.6 ps       +21.5 ps
============================== ============== ============== ==============

The worst hold path at FF is a shift path into
``g_feeder[1].u_feeder.offer_channel_q[1]`` (+1.47 ps), then
``g_feeder[0].u_feeder.channel_q[7]`` (+3.75 ps) and
``u_ingest.low_q[114]`` (+4.23 ps); the SRAM data inputs that
``top_eco_14`` missed read +5.7 ps and more. At SS the input paths into
``u_ingest.low_q`` keep +8.2 ps and more. The final stage and sign-off were
not run on this database; release 1.5 (``runs/release_1_5.rst``) runs the
same commit from a clean checkout.

The route of ``top_eco_13b`` (the split of commit 067c2d4) was stopped
when this run started, since its split takes the same nets of several
loads.

Layers at global routing (trial, not decided)
---------------------------------------------

The long nets that the ECO's route slowed run on M2, the most resistive
routing layer (about 29 ohm/um on ``net11271``). The global router has a
resistance-aware mode (``global_route -resistance_aware``). Run
``top_grt_ra`` repeated release 1.3's global-route stage from its tree
database with that mode on both full global routes, at 6 threads:

============================== ============== ==============
global route stage (flow)      release 1.3    top_grt_ra
============================== ============== ==============
wire before repair             763,672 um     734,932 um
setup / hold before repair     +13.6 / -41.1  +24.0 / -19.6
nets repaired for slew         138 (228 buf.) 94 (146 buf.)
hold buffers                   61             308
wire after repair              771,610 um     741,360 um
setup / hold after repair      -16.5 / -22.2  -17.8 / -12.4
overflow                       none           none
============================== ============== ==============

Slack is in ps. The mode shortens the wire by 4% and halves the hold
deficit before repair, but after repair the stage ends at about the same
setup; whether it keeps long nets off M2 through the detailed route and
the ECO was not run. It is not part of the flow.
