Top clock structure at the tree stage
=====================================

The top's clock trees were rebuilt four times from one placement, and each
was judged by the clock report (``scripts/clock_report.tcl``) on the
repaired tree stage, with clock wires estimated on M5, at SS and FF. The
placement is the ``top_route_4`` netlist placed by the scripts of commit
8661b28 (channels hold no logic cell, the collector's output stage within
100.7 um of the east edge, setup +7.8 ps). The tile views are those of
``tile_route_1`` for the tree and alignment and of ``tile_route_2`` for
the report; the two differ by 2.7 ps in the maximum clock tree path. No run
went past the tree stage.

Measure
-------

The clock report judged the top's registers and SRAM pins by their late
arrival and the tiles by the mean of their late and early arrivals, each
with the view's maximum or minimum clock tree path. With the 5% derates of
the constraints this read the top's registers about 25 ps late against
tiles that were exactly aligned, while the alignment script used the mean
of both arrivals for every group. Both now use the late arrival of every
group, and the tiles' late pin arrival plus the view's maximum clock tree
path (208.9 ps at SS). The figures below are all on this measure.

Causes and fixes
----------------

``top_tree_base`` is the tree of ``top_route_4``: the builder's register
tree with 18 buffers added beside far sinks after it, the SRAM branch tapped
at the end of a two-buffer chain at the clock port, and the alignment
estimated on M7. The SRAMs were 141 ps early at SS, since their branch had
too little delay ahead of it, and the cfg_clk registers 43 ps early.

``top_tree_a`` places every clock gate at the centre of its registers
before the tree (20 gates), adds no buffer after the tree, gives the SRAM
branch a delay chain at its own root, and delays the tile branch at its
root where the top's registers arrive later than the tiles. The alignment
moved to an M5 estimate, since on ``top_route_4`` the tree stage's M5
estimate put the registers and SRAMs within 5 ps of the extracted offsets
from the tiles, where M7 read them 27 and 32 ps early.

``top_tree_b`` applies the late-arrival measure above to the alignment
script, so that it aims at what the report judges. ``top_tree_c`` adds
level balancing of gated and free branches and a buffer every 50 um along
the tree, and aims the SRAMs 5 ps ahead of the tiles, since legalizing and
repair clocked them 15 to 20 ps earlier than the alignment's estimate.

In ``top_tree_c`` 48 free registers of ``g_feeder[4]`` and ``u_ingest``
near x = 52 um were still clocked 90 ps after the bulk (634 ps against 520
to 560 ps at SS). The builder's obstruction handling had pushed the west
branch buffer out of the TSV keep-out to its south-east corner (143.9,
159.6 um), so four leaf buffers hung on one repeater over 110 to 119 um of
wire. ``top_tree_d`` builds the tree without obstruction handling and
legalizes its buffers out of the keep-out afterwards. The branch buffer then
sits at (105.9, 150.7 um), west of the keep-out, 64 um from that leaf.

=================== ========= ========= ========= ========= ========= ========= ========== ==========
run                 registers registers cfg_clk   cfg_clk   SRAMs     SRAMs     register   register
                    SS (ps)   FF (ps)   SS (ps)   FF (ps)   SS (ps)   FF (ps)   skew SS    skew FF
=================== ========= ========= ========= ========= ========= ========= ========== ==========
top_tree_base       -6.5      -21.6     -42.7     -26.6     -141.4    -89.1     107.8      82.9
top_tree_b          -11.3     -28.4     -16.7     -12.9     -39.7     -22.3     116.3      102.5
top_tree_c          -8.7      -27.1     +0.3      -2.6      -23.3     -12.5     117.1      101.5
top_tree_d          -5.1      -25.8     +0.3      -2.5      -23.3     -12.5     80.9       55.5
=================== ========= ========= ========= ========= ========= ========= ========== ==========

Offsets are from the tiles' register arrival (bound 30 ps), skew is over
the top's core_clk registers (bound 100 ps). ``top_tree_a`` was judged on
the old measure only (registers +31.7 ps, SRAMs -13.6 ps at SS). The clock
report passes at SS and FF on ``top_tree_d`` and fails on every other run.
After repair at the tree stage ``top_tree_d`` estimates setup at +5.8 ps and
hold at +5.2 ps, against +13.4 and +7.1 ps for ``top_tree_base``.

Open
----

No run was routed with the new structure, so the routed figures of
``top_route_4`` still stand for the top, and signoff's port skew (100 ps
against 47 ps there) has not been measured on it. The keep-out blocks every
routing layer, and the tree stage's estimate does not see the detours that
clock wires past it take, so the routed offsets can differ from the table.
Gates whose registers spread across the band were not cloned.
