ECO stage after release 1.3: detoured nets and the inputs' hold
===============================================================

Release 1.3 failed the top on the slew of five pins and flat timing on
hold at two input paths (``runs/release_1_3.rst``). Run ``top_eco_13``
took that release's detailed-routed database (``5_3_fill.odb``, commit
fa815c3's flow up to there) through the changed ECO stage of commit
c15ad59, at 8 threads a stage.

Changes
-------

Detoured nets. The ECO upsizes the drivers of nets whose loads read
within 20% of the slew limit on the routed database's extraction. Of those
nets, each whose routed wire is over 150 um and over 1.5 times the half
perimeter of its pins now also gets a BUFx12f halfway between its driver
and its loads; where that point lies in a blockage (the keep-out), the
legalizer moves the buffer to the nearest free row. The routed length is
summed from the wire's path points.

Inputs' hold. The paths from ``s_axis_tdata``, the AXI4-Lite inputs and
the scan inputs are repaired with 15 ps more hold margin
(``INPUT_HOLD_MARGIN_PS``): for the hold repair alone, their minimum input
delays become -15 ps against the SDC's own reference registers, and 0
again after it. With the stream's control inputs and ``m_axis_tready``
included as well, the repair left setup at -7.2 ps (ECO estimate), since
those paths hold the top's least setup slack, so they are left out.

ECO on release 1.3's routed database
------------------------------------

============================== ============== ==============
ECO repair (flow, SS and FF)   release 1.3    top_eco_13
============================== ============== ==============
drivers upsized                83             83
detoured nets split            none           17
hold endpoints before repair   203            291
hold buffers                   218            189
setup after repair             +23.5 ps       +23.5 ps
hold after repair              +10.0 ps       +10.0 ps
nets given new guides          683            902
============================== ============== ==============

The 17 split nets include ``net8994`` (routed 258.7 um for 141.0 um
between its pins) and ``net8984`` (254.8 um for 142.2 um), whose loads
read 409.5 and 355.7 ps at sign-off of release 1.3; their buffers, placed
at (130.9, 194.4) and (130.6, 193.6) um inside the keep-out, were moved out
by the legalizer (largest displacement 31.8 um). ``net18420`` did not
exist before the ECO, and ``net11271`` and ``net10242`` were not on the
list; those three are not covered by the change.

The rest of the run
-------------------

The ECO's detailed route (30 iterations allowed) ended with no marker
after its 14th iteration (14,717 after the first; the release's ECO route
took 10). The Vt stage then read setup at -35.5 ps on its extraction,
swapped 18 cells to super-low Vt and ended at +23.3 ps, with hold +0.07 ps
(FF, a scan input of ``g_feeder[0]``) and port registers at most +36.0 ps
from their mean. The final stage, GDS and sign-off were not run. The
flow's own timer on the Vt stage's database and the ECO route's
extraction (the same reading that gave sign-off's slews on release 1.2):

============================== ============== ==============
figure                         release 1.3    top_eco_13
============================== ============== ==============
pins over 320 ps               5              3
worst pin slew                 409.5 ps       426.2 ps
hold, ``u_ingest.low_q[46]``   +8.9 ps        +29.3 ps
setup, SS                      +20.1 ps       +23.3 ps
============================== ============== ==============

Release 1.3's slews are sign-off's, its other figures and all of
``top_eco_13``'s the flow's. The two nets around the keep-out that the
change split are gone from the list, and the input paths gain 20 ps of hold. Three pins remain:
``place11270/A`` (374.4 ps) and ``place10241/A`` (339.5 ps), the two nets
over the lower SRAM row that were not on the ECO's list, and
``place9326/A`` (426.2 ps), on ``net18419``: before the ECO that load was
driven over ``net9327``, routed 230.9 um around the keep-out by a BUFx5;
the ECO's ``repair_design``, which judges nets by their placement, put a
BUFx16f beside that driver (``wire18420``), so the detoured net was new
and not on the upsizing list that the split reads. The same happened to
``net18420`` in the release. The split is therefore to be judged on every
routed net before ``repair_design``, not on the upsizing list after it.

Split before repair
-------------------

Commit after this run: the split now reads every routed signal net with
one driver and no port, before ``repair_design`` (nets under 50 um between
their pins are not measured). Run ``top_eco_13b``, the ECO stage alone on
release 1.3's routed database: 85 nets split, ``net9327`` (230.8 um for
142.4 um) and ``net8994`` and ``net8984`` among them, most of the rest
the ingest's north data nets of tile 1's pair channel (150 to 266 um for
85 to 166 um); 64 drivers upsized, 187 hold buffers, setup +23.5 ps and
hold +10.0 ps after repair. Its route was started after this record and
stopped unfinished: ``top_eco_14`` (``runs/top_eco_14.rst``) showed that
a split of nets with several loads, such as those north data nets, puts the
buffer beside the driver and gains nothing.
