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
                                (release 1.7)   (trial ``hb``)
=============================== =============== ===============
hold endpoints under the margin 2,625           2,625
hold cells inserted             4,590           1,713
cell width inserted             1,239 um        648 um
worst hold after (estimate)     +2.0 ps         +7.8 ps
worst setup after (estimate)    +12.4 ps        +12.1 ps
=============================== =============== ===============

The sign-off configuration reads the kit's low-Vt Liberty, in which the
delay cell is characterised, at every corner.

A full round after a short against a clock wire (trial ``fr``)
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

What this does not show
-----------------------

These are estimates of the tree stage. Whether the ECO's route converges
on the bins with delay cells is shown only by release 1.8
(``runs/release_1_8.rst``).
