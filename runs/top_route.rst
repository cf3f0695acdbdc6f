Clock trees and routing of vbs_top
==================================

The top was placed again on the routed tile's views, with its twenty scan
chains stitched after global placement, and taken through its clock trees,
global and detailed routing, filling and GDS (run ``top_route_1``).

Placement
---------

With the routed tile's views the placed top read -77.4 ps before the tree,
because those views carry the tile's 167 to 206 ps of clock tree path while
the top's clocks were still ideal. The scan stitch adds wires of up to 470 um
from the south-edge scan pins to the first tiles of chains 0 to 3. The tile
views carry no slew limit, so placement now sets the kit's 320 ps limit on
every net; before that, 395 tile input pins were above it (603 ps at worst,
on the ``ctl_`` buses).

Clock trees
-----------

The first tree, built by the tree builder over every clock pin, put the
eight tiles and the nineteen clock gates on one macro tree and balanced the
gates to the tiles' insertion delay, while the ungated registers and the
SRAMs hung on the register tree:

::

    270.60         network latency u_ingest.data_south_q[34]_reg/CLK
            683.59 network latency u_sram_7_1.u_ram/clk
    412.99 skew
    worst slack max -149.16
    worst slack min -307.58
    [INFO RSZ-0032] Inserted 6105 hold buffers.
    Error: cts_top_repair.tcl, 106 RSZ-0060

The tree is now built in three parts. The tile and SRAM clock pins are
taken off the net while the builder makes the register tree, gated branches
included. The tiles then hang on an H-tree of BUFx12f cells from the clock
pin (one buffer a column, one a pair of columns and a root), because the
builder stopped on that net's long wires (CTS-0065). A buffer chain at the
root of each clock brings the mean arrival at the top's registers to the
mean arrival at the tile pins plus the tile view's clock tree path, which
is 493 ps at SS. The SRAMs hang on an H-tree of their own, tapped from that
chain so that they are clocked about 57 ps ahead of the registers.

=========================================== ============ ============ =============
tree                                        WNS (ps)     hold (ps)    hold buffers
=========================================== ============ ============ =============
one tree, before repair                     -149.2       -307.6       n/a
one tree, after repair                      n/a          n/a          6,105, stopped
aligned, SRAMs on the leaves, after repair  -53.9        +4.9         4,781
aligned, SRAMs 57 ps early, after repair    +13.2        +7.6         2,979
=========================================== ============ ============ =============

The -53.9 ps of the third row were setup paths from the scan pins into the
first tiles' ``scan_in`` and through the tiles' ``scan_out`` in the
functional mode. With ``scan_en`` held low every scan flop selects D, so the
functional constraints declare those paths false for setup and keep their
hold checks.

Global routing
--------------

The first global route overflowed on 701 edges, 497 of them on M6, the only
horizontal layer over the SRAMs and the tiles. The overflow gathered at the
north-east corner of the keep-out (x 160 to 180 um, y 200 to 230 um), where
the ingest's north write bus turns around the blocked square, and along the
band's lower edge at y 107.7 um. With M6 and M7 keeping 95% of their tracks,
215 edges overflow by one or two tracks (187 on M6), and the route is passed
to the detailed router. Hold repair on the global routes ran for more than
25 minutes over 1,254 endpoints and was stopped; hold is repaired at the tree
stage only in this run.

Detailed routing
----------------

Detailed routing began with 11,678 violations and reached 100 by the sixth
iteration, after which the count stood still. The run is stopped after ten
iterations (37 minutes to the GDS on 12 threads). Every remaining marker lies
on the north edge of the south-row tiles (y 106.7 um), where the tiles' M5
pins sit between the top's M5 band straps and their ends:

::

    violation type: Short
        srcs: net:fd_data\[133\] net:VDD
        bbox = (9.3110, 106.7460) - (9.3130, 106.8830) on Layer M5

The fix is in the top's grid: the M5 straps of the band must stop short of
the tile edges by the end-of-line rule, or leave the pin columns free. That
needs the grid, placement and routing again and is not done in this run.

Sign-off
--------

The whole ``signoff run`` of the top (run ``top_route_1``) read the routed
tile's views and the tile's own run. Passed: lock, size, placement,
crossings, design, parasitics, grid, corners, constrained, exceptions,
bench (15 items), sdc, macros, gatesim (22 items), coverage, power
(235.8 mW in the workload run), mutants and goals. The verdict is FAIL;
``levels`` is open because the tile's run is OPEN.
Failed, each listed in ``signoff/pending`` with its figure:

============ ===============================================================
check        figure
============ ===============================================================
structure    AXI4-Lite responses constant and 17 unread inputs, now allowed
             with reasons (a later ``--only structure`` run passes)
electrical   80 pins over the 320 ps slew limit at SS (565 ps at worst)
slack        setup -74.9 ps at SS (4 endpoints), hold -76.3 ps at FF
             (1,170 endpoints, mostly SRAM write data)
clocks       port skew 128 ps against 47 ps, one clock net at 373 ps of
             slew at TT
equiv, rtl   32 tile ``scan_in`` pins differ (stitched after synthesis)
ir           2.55% on VDD and 2.11% on VSS at ``u_tile_3``, against 2%
lvs          one short of VDD to three signal nets at the tile edge
drc          14 markers on M5 (M5.AUX.3, M5.S.2) at the tile edge
routing      94 rule violations and 19 shorts at the tile edge
============ ===============================================================

The project's own checks on the routed top:

* ``check_final.py``: utilization 54.2% (passes the 54% target), SLVT 0.1%;
  1,378 logic cells in the channel between tiles 5 and 6, and the collector
  registers behind ``m_axis_tready`` about 215 um from the east edge, fail.
* ``scan_flush.py`` on the final netlists with the tile's linked: 20
  chains, 56,534 flops, 3,482 shift cycles, every bit back (603 s).
* ``four_state.py`` on the final netlists: no control output unknown after
  reset (3,229 samples).
* ``clock_report.tcl`` at SS: the tiles' registers at 445 ps, the top's
  core_clk registers +36.7 ps and its cfg_clk registers +76.9 ps from them,
  the SRAMs -15.3 ps. The alignment was computed on placement estimates, and
  the routed tile branch came out faster than estimated.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads both routed netlists in ``sta`` with the
top's SPEF and each tile copy's by ``-path``. At SS, over 123,667 endpoints:

=============================== =========== ===========
group                           setup (ps)  hold (ps)
=============================== =========== ===========
whole design                    -81.2       -53.2
accumulator loops, every tile   +36.8       +78.6
feeder paths                    +111.4      +218.5
result paths                    +163.0      +30.4
control buses                   +223.4      +148.7
into the tiles' input registers +111.4      +61.1
out of the tiles' output stage  +163.0      -53.2
=============================== =========== ===========

The 24 hold misses at SS include four from tile 0's outputs to top
registers; the rest and the setup misses are the top's own paths that its
sign-off run also reports. At FF, 1,176 endpoints miss hold (-76.3 ps), most
of them SRAM write data, and tile 0's take, request and release registers
miss into ``g_feeder[0]`` by 71.1 ps, because those feeder registers are
clocked at 415 ps against tile 0's 270 ps. The accumulator loops keep
+35.9 ps of hold at FF, and their setup in flat equals the tile alone.
The setup exceptions on the tiles' scan pins name the pins with -through,
since in the flat netlist a tile pin is no endpoint.

Whole run on the committed configuration
----------------------------------------

The structure fix and the ``-through`` scan exceptions came after
``top_route_1``, so the same routed database was signed off again with the
committed constraints and configuration (run ``top_route_2``). The verdict is
OPEN: 19 groups pass, structure among them, and every failing item matches a
row of ``signoff/pending``. The figures equal those of ``top_route_1``:

::

    OPEN  electrical   7 of 13 items passed, 242 s
    OPEN  slack        29 of 36 items passed, 260 s
    OPEN  clocks       11 of 16 items passed, 331 s
    OPEN  ir           0 of 2 items passed, 665 s
    OPEN  drc          3 of 5 items passed, 3580 s
    SIGNOFF OPEN vbs_top (not signed off): 19 passed; open: equiv, rtl,
        routing, ir, drc, lvs, slack, clocks, electrical, levels

The run also reports hold at TT (-60.0 ps, 311 endpoints, tile 0's take into
its feeder) and port skew at TT and FF (121 and 118 ps), which the open rows
of slack and clocks cover.

What is next
------------

The hold misses at FF and the setup miss at the stream input are for an ECO
on this routed database (hold buffers on the SRAM write data, sized port
buffers). The strap ends at the tile edges, the logic in the tile channel
(a placement blockage over the channels) and the clock alignment (computed
on global-route parasitics) need the top rebuilt from its grid.
