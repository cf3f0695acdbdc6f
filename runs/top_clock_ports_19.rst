Clock port buffers and the ECO route's last markers
====================================================

Two causes read on release 1.8's databases, and the changes made for
release 1.9: the ``cfg_clk`` registers' drift against the tiles at SS
(``top_align_19``), and the markers that the ECO's route left between the
nets that it routed and the nets that it held (``top_obs2_19``,
``top_obs3_19``).

``cfg_clk`` registers +30.3 ps from the tiles
---------------------------------------------

Release 1.8's clock report at SS (``scripts/clock_report.tcl`` on
``6_final.odb`` with its SPEF):

.. code-block:: text

   group                     pins    min_ps   mean_ps    max_ps   skew_ps
   core_clk registers        2585     495.0     523.9     564.9      69.9
   cfg_clk registers          173     514.6     532.7     543.8      29.2
   core_clk srams              16     488.1     500.8     517.1      29.0
   core_clk tiles               8     495.0     502.4     517.8      22.8
   target: tiles' mean register arrival 502.4 ps
   cfg_clk registers         +30.3 ps from the target

The alignment stage (``4_1_align``) had estimated the same groups at
+18.1 ps (``core_clk`` registers), +3.6 ps (``cfg_clk`` registers) and
+8.0 ps (SRAM clock pins), with the tiles' registers at 539.7 ps. A probe
walked both clocks from their ports on ``4_1_align.odb`` with the stage's
M5 estimate and on ``6_final.odb`` with its SPEF, at SS:

.. code-block:: text

   estimate  cfg_clk   chain of 21 BUFx12f, input 10.8 ps, output 377.7 ps
   extracted cfg_clk   chain of 21 BUFx12f, input 10.3 ps, output 372.6 ps
   estimate  core_clk  port net 35.2 fF, 80.0 ps at the chain, 132.4 ps at
                       clkbuf_tiles_root, slew 278.1 ps there
   extracted core_clk  port net 25.5 fF, 52.3 ps at the chain, 97.1 ps at
                       clkbuf_tiles_root, slew 215.4 ps there

``core_clk``'s port net ran 158 um from the south edge to the roots of the
tile and SRAM H-trees at the die's middle, driven by the port alone. The
estimate put that net 28 to 35 ps later than the extraction, and every
``core_clk`` group (the tiles, the registers and the SRAMs) hangs below
it, while the ``cfg_clk`` chain matched its estimate within 5.1 ps. So
the ``cfg_clk`` registers moved 27 ps later against the tiles between the
alignment and sign-off. Routed, ``top_route_5``, ``top_route_6v`` and
release 1.1 read the ``cfg_clk`` registers +33.1, +24.1 and +20.2 ps from
the tiles, where ``top_route_5``'s tree stage had estimated +0.3 ps.

Change (``flow/cts_top_align.tcl``): each clock port whose net reaches a
load more than 20 um away gets a ``BUFx12f`` beside the pin, which drives
every load; the delay chains and the SRAM root hang on its output. On
release 1.8's tree database (``top_align_19``, 4 threads):

.. code-block:: text

   core_clk port net reaches 165.6 um: 2 loads moved behind clkbuf_port_core_clk
   cfg_clk port net reaches 122.1 um: 2 loads moved behind clkbuf_port_cfg_clk
   tile registers at 490.4 ps (pins plus 208.9 ps inside)
   sram branch delayed by 11 buffers
   core_clk registers +10.2 ps from the target
   cfg_clk registers +0.2 ps from the target
   srams +2.6 ps from the target

Release 1.9 built its top with this stage and was cut before sign-off
(``release_1_9.rst``); release 1.10 builds it again.

Markers between routed and held nets
------------------------------------

Release 1.8's ECO route held every net that a round did not route as
special wires, and the checks with every net regular after rounds 1 to 5
kept 122, 73, 70, 74 and 86 markers between a routed and a held net. With
the held nets as obstructions (``top_obs_18``, from the round-4 database)
one round left 25. Those 25 were end-of-line keep-out (12), corner
spacing (10), end-of-line spacing (2) and metal spacing (1) markers, each
between a net that the round had routed and one that it had held. The router applies its rules to
the shapes that it routes against an obstruction, and not those that the
obstruction's own line end or corner sets. The route itself ended with
one end-of-line keep-out marker of ``net12453`` against obstructions after
30 iterations.

``top_obs2_19`` (from ``top_obs_18``'s round-5 database, 6 threads): round
6 released both nets of each of the 25 markers (26 nets) and the one held
clock leaf net among them, ``delaynet_13_core_clk``:

.. code-block:: text

   eco: round 6, 25 markers after the previous route's check, 0 nets without wires
   eco: 1 held clock leaf nets that the check named are routed again (delaynet_13_core_clk)
   eco: 26 nets lose their wires
   eco: check of round 6 with every net regular: 372 markers, 1 of them between a routed net and a held one

The route kept the same marker of ``net12453`` against obstructions
through 30 iterations. ``top_obs3_19`` (the round-6 database, with that
route marker alone as input, 4 threads): the held nets with a shape within
0.1 um of it were released with it:

.. code-block:: text

   eco: round 7, 1 markers after the previous route, 0 nets without wires
   eco: 1 markers against obstructions, 8 held nets at them routed again (_00832_ _00909_ _01088_ _09202_ _09391_ _09699_ net12047 net16485)
   [INFO DRT-0199]   Number of violations = 0.
   eco: check of round 7 with every net regular: 372 markers, 0 of them between a routed net and a held one

The other 372 markers of the whole-die check lie within one net or
between two nets that the round routed, which sign-off's routing check, on
the same wires read back from DEF, did not report on release 1.8
(``release_1_8.rst``).

Changes (``flow/eco_route_round.tcl``, ``flow/route_again.tcl``): from
round 2 a held clock leaf net (one that drives only register, clock gate
or macro pins, or a single load within 20 um) that a check names is routed
again with the other net; a router marker against an obstruction releases
the held nets within 0.1 um of it, clock leaf nets included and other clock
nets not. The hold ECO stage holds the other nets as special wires, since
its one route must end without a marker, and is then checked in a session
of its own with every net regular (``reports/5_6_hold_check.rpt``).

Not run: sign-off on either trial database (neither has fill, a final
stage or a GDS); the trials start from release 1.8's round-4 database, not
from a round 1 with obstructions, which release 1.9 runs first.

Scan chains ordered by clock gate
---------------------------------

Release 1.8's tree stage put 993 of its hold buffers on shift paths: the
top's chains 16 to 19 took the flops by location, so 869 of their 2,758
shift paths ran from a flop under one clock gate to a flop under another,
across the skew between two branches of the tree (1.14 hold buffers a
path, against 0.42 between flops on one leaf net).

Change (``flow/scan_stitch_top.py``): within each chain the flops of one
clock gate follow one another, each next flop the nearest one left,
starting from where the chain stands; the gate groups go up the west half
and down the east half by their centres, and the core units are ordered by
their gate groups' centres before they are cut into the three stripes.

A first form that sorted each group by height (``top_scan_19a``) doubled
the shift wiring to 71.9 mm and was dropped. ``top_scan_19`` (release
1.9's global placement ``3_1_place_gp.odb``, 4 threads, to the global
route's input):

.. code-block:: text

   chain 16: 10 gate groups, 9 crossings
   chain 17:  4 gate groups, 3 crossings
   chain 18:  8 gate groups, 7 crossings
   chain 19:  1 crossing (cfg_clk)
   links over 50 um: 23 (location order: 158)
   shift wiring 9.2 mm (location order: 37.5 mm)

   tree stage              hold buffers   on shift paths   setup     hold
   release 1.9             1,697          694              +10.22    +4.65
   top_scan_19             1,458          117              +10.44    +9.60

The trial's global route was cut with the machine. Release 1.10 built
the same order from synthesis (``release_1_10.rst``): its tree stage gave
the trial's figures exactly (1,458 hold buffers, setup +10.44 ps, hold
+9.60 ps), its global route with repair setup +15.93 ps and hold
-1.95 ps (release 1.9: +4.13 and -3.25 ps), and the scan flush passed on
its final netlists (20 chains, 56,550 flops).
