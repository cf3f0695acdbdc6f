Release 1.9
===========

Release 1.9 was the flow of release 1.8 with the held nets of the ECO's
route as obstructions (e92ea4f), a buffer beside each clock port whose net
reaches far (d4af232) and the ECO route's release of held clock leaf nets
and of held nets at markers against obstructions (03b25eb). Why: the
record ``runs/top_clock_ports_19.rst``. It did not finish: the machine
that ran it was shut down during the top's detailed route, and its build
folder, logs and reports were lost with it. The figures below are those
read from its logs while it ran; none of its reports can be read again.

How it was built
----------------

A clean clone of 759c398 with an empty build folder started ``make -j2
signoff`` at 23:21 UTC on 26 December 2026 on the 15-core machine, at the
flow's fixed 8 threads a top stage. The clone moved to d4af232 at 23:38
and to 03b25eb at about 00:33 on 27 December, each before the first stage
that the commit changes (the top's alignment stage and the ECO route).

Figures
-------

================================ =========================================
stage                            figures
================================ =========================================
tile sign-off (``--record``)     OPEN on the control-logic mutants alone;
                                 setup +26.8 ps, hold +3.2 ps (FF), as in
                                 release 1.5
tile ``--release``               FAIL on mutants (785 s)
top alignment stage              as ``top_align_19`` (the record above)
top tree-stage repair            1,697 hold buffers; setup +10.22 ps,
                                 hold +4.65 ps (estimate)
top global route with repair     setup +4.13 ps, hold -3.25 ps
top detailed route               started at about 00:25; cut by the
                                 machine's shutdown
================================ =========================================

No sign-off run of the top, no own check and no flat timing ran. Release
1.10 builds the same flow with the top's scan chains ordered by clock gate
(``runs/top_clock_ports_19.rst``, ``top_scan_19``).
