Hallein-VBS integration notes
=============================

The block is delivered as ``vbs_top`` with its GDS, LEF, Liberty at SS and
FF, the netlist and the SDC of each mode. It holds eight hardened
``vbs_tile`` partitions, whose own views are delivered beside it.

Clocks
------

``core_clk`` must run at 1.06 GHz or below. ``cfg_clk`` must be divided by
two from the same source, with its rising edges on rising edges of
``core_clk`` at the block's pins, because paths between the two clocks are
timed in one core_clk period and cross without synchronizers. The skew
between the two pins is part of the 28 ps setup and 8 ps hold uncertainty.
No other relation between the clocks is supported.

Resets
------

Both resets are active low and may be asserted at any time, and each is
held for at least its minimum length (the specification's Resets section).
The histogram source and the result receiver must share ``core_rst_n``
with the block, as AXI4-Stream requires: a result cut by a core reset is
dropped by the receiver, and a packet cut by it is not resent. The
AXI4-Lite master must share ``cfg_rst_n``. After a cfg reset the settings
are back at their defaults in the block, and software writes them again
and commits.

Settings
--------

Software writes the settings registers and then writes 1 to
``CONTROL.COMMIT``. Histograms taken by a tile after the commit use the
new settings. Histograms already taken finish with the settings they
latched. A setting written without a commit has no effect.

Streams
-------

Packets must be 128 beats with ``tlast`` on the last one. Short and long
packets are accepted, padded or cut, and flagged in their results, so the
result stream always holds one record per packet in packet order.
``s_axis_tready`` falls while the next buffer in rotation is busy, and the
block needs no more than 230 core_clk cycles per histogram at the
sustained rate.

Floorplan and power
-------------------

The histogram stream enters on the north edge, results leave on the east
edge, and AXI4-Lite, scan, clocks and resets are on the south edge. The
TSV field keep-out (45 x 45 um, centred 30% of the width from the west
edge and 55% of the height from the south edge) is blocked on every
layer, M8 and M9 included, and holds no bump. Supply enters on M9 from a
staggered bump array with a 40 um pitch on each rail. Each 16 um bump pad
lands on a group of three 2 um M9 straps of its rail, and M8 carries two
2 um straps of each rail every 20 um. Static IR drop is
budgeted at 2% in the top and 1% in each tile, 3% in all.
