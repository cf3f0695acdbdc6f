First floorplan and placement of vbs_top
========================================

The top was synthesized with ``vbs_tile`` and ``fakeram7_64x256`` as black
boxes, floorplanned, scan-swapped, given its grid and placed at the SS corner
with ``constraints/vbs_top_func.sdc``. The tile views came from the tile flow
run to its placed database (``make abstract``, 105.57 x 105.57 um) without a
clock tree, and the SRAM has only its typical view derated by 10%. Every
figure here is therefore an estimate with ideal clocks.

Synthesis gave 12,842 cells and 1,812 um2, of which 2,753 are flops. With
four threads the stages took about 15 s (synthesis), 3 s (floorplan), 2 min
(grid) and 2.5 min (placement), 4.5 min from a clean build.

Outline
-------

The outline follows the tile abstract. The width is the tile row, and the
height is the largest of three values.

================================================= ==============
quantity                                          value
================================================= ==============
tile outline                                      105.57 x 105.57 um
tile cells and taps (placed tile)                 6,224 um2
top cells (synthesized)                           1,812 um2
SRAMs, 16 of 33.25 x 46.8 um                      24,898 um2
cell area by the architecture's definition        76,504 um2
core width, 4 tiles and 3 channels of 11.9 um     458.08 um
height for 54%: (76,504 / 0.54 + 45^2) / 458.08   313.7 um
height for a 16 um middle channel                 330.7 um
height that keeps the keep-out 2.5 um above the   331.4 um
lower SRAM row (the keep-out centre is at 55%)
core, rounded to rows                             458.08 x 331.56 um
die, 1.08 um margins                              460.24 x 333.72 um (1.38 : 1)
band between the tile rows                        120.4 um
================================================= ==============

The keep-out rule sets the height, so utilization comes out at 51.7% after
placement, within the floorplan check's 3 points of 54%. The target is out
of reach at this tile size because the tile holds 6,224 um2 of cells against
the 4,700 um2 planned. A 54% outline would place the keep-out on the lower
SRAM row.

Macro placement
---------------

The keep-out spans x 115.57 to 160.57 um and y 161.05 to 206.05 um.

=========================== ====== ===================================
macros                      orient x (um), y (um) of the lower left
=========================== ====== ===================================
``u_tile_0`` to ``u_tile_3`` R0     1.15, 118.66, 236.02, 353.52; y 227.07
``u_tile_4`` to ``u_tile_7`` MX     the same x; y 1.08
pair 0 (upper row)          MY, R0 12.62 and 61.87; y 175.30
pairs 1 to 3 (upper row)    MY, R0 165.57 to 379.82, abutting; y 175.30
pairs 4 to 7 (lower row)    MY, R0 centred under their tiles; y 111.70
=========================== ====== ===================================

Pairs 1 and 3 lie 35 um east and west of their tiles' centres. Every feeder
pin is within 150 um of its pair channel, the nearest macro is 2.55 um from
the keep-out, and the tile channels are 11.79 to 11.93 um wide.

Runs
----

================ ============ ======== ======== ============================ =====
run              tile         WNS (ps) TNS (ps) slew and capacitance misses  util
================ ============ ======== ======== ============================ =====
top_place_90     90 um        -24.9    -201.3   ``scan_en`` (56 ns), tie net  n/a
top_place_90_fix 90 um        +1.5     0        none                         54.7%
top_place_106    105.6 um     -22.0    -146.2   none                         51.0%
top_place_106_r  105.6 um     +2.6     0        none                         51.7%
================ ============ ======== ======== ============================ =====

The first placement, on an earlier 90 um tile abstract, left three faults.
``scan_en`` is held by case analysis, so ``buffer_ports`` and
``repair_design`` skipped it and its 2,753 SE pins hung on the port's
driving cell::

    g_feeder[0].u_feeder.select_0_q[3]_reg/SE  320.00 56445.89 -56125.89 (VIOLATED)

One tie cell from synthesis drove 57 constant loads across the die (the
tiles' ``scan_in`` and the tied outputs) at a 2.96 ns slew. And the port
buffers were placed beside the ingest, so the 170 um wire from the north edge
hung on the outside driver::

     1   27.2  170.4  117.9  542.9 ^ s_axis_tvalid (in)

The flow now lifts the case analysis on ``scan_en`` while it buffers, splits
the tie nets with ``repair_tie_fanout``, puts the north and south pins only
above the tile channels and moves each port buffer to its pin before
``repair_design``. That cleared the electrical misses and took the worst
path from -24.9 to +1.5 ps.

On the 105.6 um tile the outline first kept the keep-out 5 um above the lower
SRAM row, which gave 51.0% and failed the utilization check. The clearance
in the height rule is now 2.5 um, the least that the spacing check allows
with some margin. The placement after that gave::

    wns max 0.0
    worst slack max 2.6
    PASS utilization: 51.7% of 149857 um2 (top cells and SRAMs 27677, 8 tiles of 6224; target 54 +/- 3)

Worst paths
-----------

The five worst setup paths run from ``s_axis_tvalid`` through the ingest's
write control to ``u_ingest.done_q`` (+2.6 to +10.8 ps). The port has
518 ps inside the block, and the port buffer still drives 25 fF towards the
ingest in the middle channel. A register on ``tvalid`` in the ingest would
end this path.

The feeder path from ``u_sram_1_0`` to ``u_tile_1/fd_data[12]`` arrives at
533.8 ps (239.8 ps of SRAM access, 294 ps of select and wire) against a tile
setup of 66 ps, with 315 ps of slack. The tile's view has no clock tree yet.
Once it has one, the tile's registers sit about 200 ps behind its clock pin
and the SRAM clock must follow the same latency, so this slack will change.

Checks
------

``make check-floorplan-top`` passes on the placed top. On a copy with
``u_tile_6`` turned R0, ``u_sram_1_0`` moved 3 um towards the keep-out and
the M8 blockage removed it fails::

    FAIL keepout: no routing blockage on M8
    FAIL orientation: pair 1 pin edges 19.000 um apart; u_tile_6 R0 in the south row
    FAIL spacing: u_tile_6 and u_sram_1_1.u_ram -1.000 um apart; ...
    check_floorplan_top: vbs_top fails 3 checks

``signoff run signoff/vbs_top.toml --early build/vbs_top/3_3_place.odb``
gave SIGNOFF PARTIAL, with lock, placement (taps), constrained, exceptions
and sdc passing in both modes. It notes that the resets are timed by
``set_max_delay`` alone, which is their intended constraint.

Not run or not checked
----------------------

The clock tree, hold, routing, the shift mode in the flow, the top's scan
chains (the tiles' ``scan_in`` are tied low until stitching) and the IR drop
at the listed bumps were not run. The tile views came from a run of the tile
flow in the top's build folder, not from the tile's own build.
