ECO route that keeps the routed wires
=====================================

Release 1.5's ECO stage routed every signal net again after its repairs,
clock nets among them (586 of 586 clock nets came out with other wires), and
its top failed hold at FF by 6.6 ps at ``u_ingest.channel_q[2]`` from
``s_axis_tuser[2]``. This record reads why that endpoint failed, and covers
the runs that built an ECO route keeping routed wires: ``top_eco_16``
(release 1.5's routed and filled database, ``5_3_fill.odb``, through the
ECO stage with every untouched wire kept, 8 and 6 threads), ``top_eco_16m``
(the same database through the ECO stage of 09056e9) and the first
attempts of release 1.6's ECO stage. None of these trial routes ran to a
routed database; the flow's route as it stands is judged in release 1.6.

Why ``channel_q[2]`` missed hold
--------------------------------

The path at FF, from the flow's extraction before the ECO (release 1.5's
``5_4_eco_in.spef`` on ``5_3_fill.odb``) and from sign-off's FF SPEF on the
final database, both in OpenROAD with ``constraints/vbs_top_func.sdc``:

=============================================== ============ ============
FF, hold                                        before ECO   final
=============================================== ============ ============
reference clock pin ``u_ingest.done_q[9]``      305.7 ps     302.7 ps
clock pin of ``channel_q[2]``                   348.7 ps     344.3 ps
``place12504`` (driver of a 35 fF net)          ``BUFx2``    ``BUFx12f``
``place12504`` and ``_14213_``, together        100.3 ps     52.5 ps
data arrival                                    388.7 ps     350.8 ps
slack                                           +26.9 ps     -6.6 ps
=============================================== ============ ============

The capturing register's clock came out 4.4 ps earlier after the ECO's
route, which helps hold; the clock wires were not the cause here. The
ECO's slew repair upsized ``place12504``, which drives a long net into
``_14213_``, from ``BUFx2`` to ``BUFx12f``, and the path lost 48 ps. The
hold repair that followed added ``hold18689`` and estimated +10.0 ps on
the changed nets' placement estimates; the routed net was faster than that
estimate, and the endpoint ended 16.6 ps below it.

Correction: the hold repair's estimate, not the clock wires
-----------------------------------------------------------

The record of release 1.5 and its open items put this miss on the ECO's
route of every net, clock nets included. The table above shows that the
capturing clock moved the other way (earlier by 4.4 ps) and that the path
itself got 38 ps faster: the cause is the upsized driver's net, whose
placement estimate in the hold repair was slower than its route.

The route that keeps the wires
------------------------------

Release 1.5's stage removed every signal wire and routed all nets again,
since the detailed router does not keep a routed net's wires when it routes
around them (``top_route_5``: 629,000 markers with the wires kept). The
route stage now holds them as the closing guide of the sign-off tool
describes for ECOs: every routed net becomes special for the route, its
wire detached and its shapes copied into special wires, which the router
treats as fixed; the nets that the ECO changed are routed on their new
guides; afterwards the special wires go and each held net gets its own wire
back. Six attempts followed, each on this database or release 1.6's:

1. From the stage's own database (commit 0a873b8), the held nets' guides
   first stopped the router (DRT-0218, a guide not connected to the design,
   for held nets): their guides are now dropped as they are held. The
   route then ran its eight iterations (3,740 markers after the first, 95
   after the eighth) and stopped with a segmentation fault in
   ``dbITerm::setAccessPoint`` as it wrote its access points back.
2. From LEF and the ECO stage's DEF and guides (commit e5296ee), the first
   route finished (87 markers), and the nets around them, released with a
   whole new global route, stopped the second route with DRT-0218 on 296
   nets. The same 295 nets (one name was a parsing artefact) routed without
   that error from a database that held no access points, with and without
   ``pin_access`` before the global route: the router writes access points
   back for the held nets' pins while they are special, and the global route
   follows them. (The message of commit e5296ee puts the error on the
   incremental global route; the whole global route gave the same error,
   and the cause is the access points.)
3. With ``pin_access`` before each new global route (commit 1a67795), the
   next route did not read the design again, used the router's design that
   ``pin_access`` had left in memory with every net regular, and counted
   645,000 markers at 40% of its first iteration on release 1.6's database.
4. With the stored access points removed before each new global route
   (commit f6a78ef), the route of those 295 nets on this database's first
   route (``5_4_eco_first_route.odb``) read the design again, counted
   1,867 markers after its first iteration and 860 after its second, wrote
   its result back without a fault and left every net routed. That session
   read the stage's own database, so removing the stored access points
   also cures the fault of attempt 1.
5. Release 1.6's stage with attempt 4 still stopped its second route on
   DRT-0218. Its log shows why attempts 2 and 4 differed:
   a second ``detailed_route`` in one session does not read the design
   again ("Reading design" appears once) and keeps the first route's guides
   in memory, while the session of attempt 4 routed once. Each round now
   runs in a session of its own (commit 09056e9,
   ``flow/eco_route_round.tcl``): round 1 reads the ECO stage's database,
   each later round the previous round's, releases the nets around the
   previous round's markers, gives every net without wires a guide from a
   whole global route, and routes; with no marker left, an antenna
   violation gets a diode, and with neither the stage stops and fills.
6. With every untouched net held, the new nets find too little room where
   the hold buffers crowd. Round 1 of 8 iterations ended at 224 markers on
   release 1.6's database and at 130 on this one (trial ``top_eco_16m``,
   below); round 2, with the nets around them released (2,331 and 2,002
   nets), came down from 4,840 to 362 and from 4,238 to 280 markers in 8
   iterations. Both were stopped. The stage now holds the clock nets alone
   (529 on release 1.6's database), routes every signal net again on its
   guides for up to 30 iterations in round 1, and keeps the later rounds
   for what is left (commit 26e6afd). That keeps the clock wires as routed;
   the signal nets' wires still change.

The hold repair's estimate (commit 09056e9)
-------------------------------------------

From the upsizing on, the ECO stage now estimates the nets that its
repairs change with M6's resistance and capacitance (11.9 ohm/um) in place
of the platform's signal wire (32.3 ohm/um). Trial ``top_eco_16m`` ran the
ECO stage of 09056e9 on release 1.5's ``5_3_fill.odb`` (6 threads):

================================ ============== ===============
ECO stage's estimate             release 1.5    ``top_eco_16m``
================================ ============== ===============
setup, SS, after the repairs     -12.4 ps       +25.6 ps
hold, FF, after the repairs      +10.0 ps       +10.0 ps
new or resized cells             597            611
nets touched                     1,198          1,205
================================ ============== ===============

Its route was stopped in round 2 (attempt 6), so the trial gives no routed
figure. On release 1.6's database the stage of 09056e9 read setup
+11.5 ps and hold +10.0 ps after its repairs, with 832 new or resized
cells and 1,621 touched nets, against +19.5 ps, +10.1 ps and 2,545
touched nets with the stage of 0a873b8. The routed result is in ``runs/release_1_6.rst``.
