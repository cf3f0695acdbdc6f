Tile view and hold into the result stage
========================================

Flat timing of ``tile_route_1`` and ``top_route_4`` at FF fails hold on 37
D pins of ``u_result_stage_0``, all launched by the output registers of
``u_tile_0`` (``u_ctrl/res_data_q[*]_reg``), worst -5.17 ps. The top timed
alone against the tile's FF view (``abstract/vbs_tile_FF.lib`` of
``tile_route_1``) passes the same endpoints, worst +3.30 ps. On every one of
the 37 endpoints the view reads the data 8.0 to 8.5 ps later than flat
timing, and the required time is the same in both.

The view itself is what the flow writes. OpenROAD running
``flow/abstract.tcl`` with ``CORNER=FF`` on the routed tile database and its
SPEF writes a file identical to the view the top read. Its header is the
FF corner (0.77 V, 0 C), and its clock tree paths (104.54 ps minimum,
126.00 ps maximum) are those of the routed tile at FF.

Measure
-------

Three sessions were run at FF, one thread each. The first is flat timing
(``scripts/flat_timing.tcl``, loading only) on the hand-off netlists and FF
SPEF of both levels. The second is the top alone with the tile's FF view,
both with ``constraints/vbs_top_func.sdc``. The third is the tile alone in
OpenROAD, set up as ``flow/abstract.tcl`` does, with
``constraints/vbs_tile_flow.sdc`` and no port drivers. The path below is
``res_data_q[6]_reg`` to ``u_result_stage_0.data_q[6]_reg``, the worst flat
endpoint, with a falling edge at the tile pin and 1.26 fF on it. The view's
part of each row is the tile's late path without derates, times the top's
early derate of 0.95, which together give the view's arc (174.13 ps on
the top, 174.26 ps as the sum of the rows, since 1.26 fF lies below the
table's first load of 1.44 fF).

================================================ ========== ==========
delay on the path (ps)                           flat       top, view
================================================ ========== ==========
top tree to ``clkbuf_tiles_leaf_u_tile_0/Y``     156.04     157.21
leaf output to ``res_data_q[6]_reg/CLK``         111.60     116.86
``CLK`` to ``QN``                                30.38      31.52
``QN`` to the tile pin ``res_data[6]``           25.63      26.77
tile pin to ``data_q[6]_reg/D``                  46.06      45.97
data arrival                                     369.71     378.19
hold slack                                       -5.17      +3.31
failing endpoints                                37         0
================================================ ========== ==========

The tile alone, from an ideal clock edge at ``core_clk``, gives these
arrivals at ``res_data[6]`` (1.26 fF, falling), against the view's 183.3 ps
at that load:

========================== ========= =========
tile alone (ps)            early     late
========================== ========= =========
with the tile's 5% derates 165.41    192.60
without derates            174.12    183.43
========================== ========= =========

The view's table was the same when written with the derates at 0.95 and
1.05, at 1.0 and 1.0, and with only the early derate, so
``write_timing_model`` leaves derates out. Lines from the reports::

    flat   156.04 ^ clkbuf_tiles_leaf_u_tile_0/Y (BUFx12f_ASAP7_75t_L)
    flat   323.65 v u_tile_0/output3068/Y (BUFx2_ASAP7_75t_L)
    view   158.10 ^ u_tile_0/core_clk (vbs_tile)
    view   332.22 v u_tile_0/res_data[6] (vbs_tile)   174.13

Cause
-----

``write_timing_model`` writes one table for each clocked output arc, and it
takes that table from the tile's late path without derates. The late path
sees the larger pin capacitances and slews (8.96 fF on ``core_clk`` early,
9.90 fF late). On ``res_data[6]`` it is 9.3 ps longer than the early path
without derates, made up of 7.1 ps in the tile's clock tree, 1.2 ps in the
register and 1.0 ps in the output buffers. The top reads this one table
for early analysis too and derates it by 0.95, so its hold check starts
from the tile's late clock-to-output, 8.8 ps after the early one.

Derates are applied once, by the top. The tile constraints' 5% never
reaches the view, so the view is not derated twice. The clock reaches the
tile pin through the same top tree in both analyses. The only difference
there is the view's ``core_clk`` capacitance, which is the late value
(9.91 fF) and delays the leaf buffer by 1.2 ps. Against these, the view
was characterized from an ideal edge at ``core_clk``, while the pin sees a
slew of about 10 ps in place, which makes the tile's first buffer and its
input wire 1.3 ps slower in flat timing than in the view. Together they
account for the 8.5 ps of this path to within 0.2 ps.

Fix
---

The top needs an early view of the tile for hold at each corner, beside
the present one. Its clocked output arcs must come from the tile's early
path at that corner, without derates (the top applies its own), and its
``core_clk`` capacitance should be the early value. The top then reads it
for minimum analysis (``read_liberty -min``) and the present view for
maximum analysis (``read_liberty -max``). The flow and the constraints
are left unchanged here.

As a trial, the FF view's arcs on the 66 ``res_*`` outputs were shifted by
their early minus late arrival at 5 fF (-7.9 to -15.7 ps) and read with
``-min`` beside the unchanged view. The top alone then fails 39 endpoints,
worst -5.53 ps, and each of the 37 flat failures is within 0.10 to 0.45 ps
of flat timing, on the pessimistic side. The two extra endpoints
(``data_q[27]`` and ``data_q[50]``) fail by 0.33 and 0.32 ps.

Not checked
-----------

The trial shifts each table by one offset taken at 5 fF. A real early view
would be written from the early paths at every load, for every output, and
this was not done. The SS views, the hold constraints on the tile's
inputs and the other seven tile copies were not examined, and setup with
the two views was not compared against setup with one. The standalone
``sta`` writes these arcs 6.5 to 7 ps longer than OpenROAD from the same
session, so the views must come from OpenROAD as the flow does now.
