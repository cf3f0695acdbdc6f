Hold cells and the ECO route's last short (top_hold_cells_18)
==============================================================

Why the ECO's detailed route on release 1.7's database kept a short at
``u_ingest.data_north_q[175]`` that no later round cleared, and what the
flow now does at the cause. The probes read release 1.7's databases
(``4_1_align.odb``, ``3_3_place.odb``, ``5_4_eco_grt.odb`` and
``5_4_eco_r1.odb``); the trials ran the changed stages on them.

The cells around the short
--------------------------

Round 1's one marker is a short on M2 at (208.87, 199.75) um between
``u_ingest.data_north_q[175]`` and the held leaf net
``clknet_leaf_3_u_ingest.north_clk``. The net is driven by ``_12675_``
(INVx4) at (208.60, 199.53) um, which abuts the leaf's own buffer
``clkbuf_leaf_3_u_ingest.north_clk`` (BUFx8) in the row above. Within
3 um of the pin lie 75 cells: the north data registers of ``u_ingest``,
their output inverters, 41 repeaters of ``repair_design`` and hold
buffers.

Cell area in 10 um bins (standard cells without taps and fill), read off
the placed database and off the ECO's database before its route:

=============================== =============== ===============
bin (x, y in um)                ``3_3_place``   ``5_4_eco_grt``
=============================== =============== ===============
200 to 210, 200 to 210          44.4 um2, 1,374 87.9 um2, 3,443
                                pins            pins
200 to 210, 190 to 200          46.3 um2, 1,354 84.2 um2, 3,075
                                pins            pins
200 to 210, 210 to 220          38.5 um2, 1,573 61.8 um2, 2,770
                                pins            pins
next densest bin                41.4 um2        54.8 um2
=============================== =============== ===============

So the two bins around the short went from 44 to 46% of their area at
placement to 84 to 88% after the tree stage's, the global route's and the
ECO's repairs. Of the 7,579 hold buffers in the ECO's database, 691 lie in
those two bins: 160 drive a write-data pin of ``u_sram_1_1`` and 531 drive
another hold buffer. Each write-data bit of ``u_sram_1_1`` runs from its
``u_ingest.data_north_q`` register through the output inverter to the SRAM
pin through about ten BUFx2 (bits 0, 16, ..., 240 traced: 8 to 11 each),
since the SRAM's inputs need about 50 ps of hold and the SRAM branch is
aimed 15 ps after the tiles' registers. 228 chains end at ``u_sram_1_1``
and 143 at ``u_sram_5_1``.

With every signal net free, round 1 found room for all but one pin there.
Every later round held all but a few hundred nets, and those released nets
found no clean path through the bins at 88%.

The fix: delay cells for hold
-----------------------------

The kit's HB4xp67 delay cell gives about 34 ps at FF (58.8 ps at SS) on a
light load, against about 16 ps (27.6 ps) for BUFx2 at the load of the
tables' second column, on 0.378 um against 0.270 um of width. The top's
hold repair now inserts HB4xp67 (low Vt) alone: during each hold repair
the buffers are barred and the delay cell allowed, and after it the
delay cell is barred again (``flow/libs.tcl``, ``hold_cells_begin``; the
cell list is set in ``flow/macro_libs.tcl``, so the tile's flow is
unchanged). The tree stage, the global route and the ECO repair hold so;
the hold ECO stage, which mends misses of a few ps, uses the buffers,
since the ECO's repair with the delay cell alone stopped at +8.1 ps of its
20 ps margin on release 1.8's database, where a finer step was needed.

The tree stage's repair (``flow/cts_top_repair.tcl``) on release 1.7's
aligned database, SS and FF loaded, 8 threads:

=============================== =============== ===============
                                BUFx2           HB4xp67
                                (release 1.7)   (trial ``top_hb_18``)
=============================== =============== ===============
hold endpoints under the margin 2,625           2,625
hold cells inserted             4,590           1,713
cell width inserted             1,239 um        648 um
worst hold after (estimate)     +2.0 ps         +7.8 ps
worst setup after (estimate)    +12.4 ps        +12.1 ps
=============================== =============== ===============

The sign-off configuration reads the kit's low-Vt Liberty, in which the
delay cell is characterised, at every corner.

A full round after a short against a clock wire (trial ``top_fr_18``)
----------------------------------------------------------------

The ECO's route now routes every signal net again in its rounds 3 and 5,
with each clock net that a marker has named, as round 1 does with the
clock nets alone held (``flow/eco_route_round.tcl``). The trial ran such
a round on release 1.7's round-1 database (``5_4_eco_r1.odb``, one
marker), as its round 2 (``ECO_FULL_ROUNDS=2``), at 4 threads beside
the release run: 30,536 nets lost their wires, the leaf net
``clknet_leaf_3_u_ingest.north_clk`` among them, and the router went
from 13,565 markers after its first iteration to 70 after the eleventh,
1 after the fourteenth and 0 after the sixteenth, in 1 h 29 min. On the
same database the rounds that released the nets around the markers had
stalled at 653 and 865 markers.

Release 1.8's first pass
------------------------

With the delay cells from the tree stage on, release 1.8's ECO route
(clock nets held, every signal net routed again) ended its round 1 at 0
markers after 21 iterations in 38 min, and the stage needed no later round
(``runs/release_1_8.rst``). The top's sign-off run on that first pass then
failed two groups, both found and mended as below; the run was stopped and
the top built again from its ECO stage.

Electrical: 15 pins over 320 ps of slew at SS and 4 over the delay cell's
23.04 fF, worst ``hold16933/Y`` at 551 ps and 28.38 fF. The ECO's hold
repair had put ``hold16933`` and ``hold16547`` at the output inverters of
two ``u_ingest`` registers, each driving the write-data pins of
``u_sram_6_0`` and ``u_sram_6_1`` about 80 um away; the repair timed those
new nets on M6's wire and saw no miss. The ECO now gives each delay cell
whose farthest load lies more than 20 um from it a BUFx6f beside it that
drives its loads (``HOLD_CELL_REACH_UM``), and repairs hold again with
buffers, since the slow net had given those paths delay. Trial ``top_reach_18``
on the first pass's routed database: 142 delay cells buffered, FF hold
from +8.1 to -8.6 ps after them, 33 endpoints then repaired with 41
buffers, exit setup +12.0 ps and hold +20.0 ps (estimate).

Routing: 106 markers, each between a signal net and a clock net: corner
spacing on M2 to M4 (84), end-of-line keep-out and spacing on M4 (20) and
metal spacing on M4 at a clock net's via pad (2). The router had ended at
0 markers. The router's own check (``drt::check_drc``) on windows around
four of them, on the ECO's round-1 database, found 22 markers with every
net regular and 5 with the clock nets held as special wires, as the round
holds them, none of those 5 between a signal and a clock net: the router
does not see these rules between a net that it routes and a held net's
fixed shapes. The same check of the whole round-1 database took 165 s at
8 threads and found 480 markers: the 106 between a routed and a held net,
and 374 within one net or between two routed nets, which the sign-off
check, reading the same wires back from DEF, does not report and which the
router saw as it routed. The ECO's route now checks each round whose route
left no marker, in a session of its own (``flow/eco_route_check.tcl``),
and the next round routes again both nets of each marker between a routed
and a held net; its check of the round-1 database kept exactly those 106.

Release 1.8's second pass
-------------------------

Built again from the ECO stage with both fixes, the top passed
``electrical`` at sign-off (no pin over either limit) and failed
``routing`` on 86 markers: the ECO route's checks after rounds 1 to 5
kept 122, 73, 70, 74 and 86 markers between routed and held nets, most of
them where the check before had found one, and the stage stopped routing
when they no longer fell (``runs/release_1_8.rst``). Rerouting the
markers' nets among held special wires does not converge, because the
router does not see these rules against the held shapes in the next round
either. A trial from round 4's database with the held nets as obstructions
of the block (``top_obs_18``) left 25 such markers after one round; the
flow now holds them so, and no release has built it yet.
