First synthesis and placement of vbs_tile
=========================================

The tile RTL was synthesized at ``LANES = 2`` and placed three times. The
first placement set the outline, and the second showed that the flow timed
``scan_en`` as functional data. The third is the tile at its outline.

Synthesis and size
------------------

Yosys maps the RTL to LVT cells at the SS corner with Booth multipliers,
Kogge-Stone carry chains and every flop as ``DFFHQNx1_ASAP7_75t_L``. The
units are kept as modules, so ``stat`` counts each one. The counts are from
``build/vbs_tile/synth_stat.txt``, before the scan swap.

============================ ======= ===== ============
module                       cells   flops area (um2)
============================ ======= ===== ============
``vbs_model`` (lane 0)       9,392   1,172 1,221.1
``vbs_model`` (lane 1)       9,673   1,196 1,268.4
``vbs_cfar``                 6,591   1,640 986.9
``vbs_solver``               4,538   852   624.2
``vbs_float_mul``            1,621   165   220.6
``vbs_tile_ctrl``            3,524   698   448.7
``vbs_accum``                3,433   430   438.5
``vbs_floor``                2,797   427   372.9
``vbs_tile`` (own logic)     430     142   60.3
total                        41,999  6,722 5,641.6
============================ ======= ===== ============

The total includes 830 buffers and ties. It is 1.5 times the planned
28,000 cells and below the limit of 56,000. The area is 20% above the
planned 4,700 um2.

A third lane was estimated from these counts rather than synthesized. It
adds one ``vbs_model`` (9,530 cells, the mean of the two lanes), a third
operand in each of the five pre-adds of ``vbs_accum`` (about 400 cells, a
tenth of the module) and 16 more input flops with their buffers in
``vbs_tile`` (about 50 cells), so about 52,000 cells in all. ``vbs_cfar``
is written for two lanes only and would grow as well, which the estimate
leaves out. ``LANES = 2`` is therefore the value nearer 28,000.

Outline
-------

The planned 90 x 90 um outline (run ``tile_outline_90``) holds the
synthesized cells at 72% before the scan swap, and global placement
stopped::

    [INFO IFP-0104] Effective utilization:                0.716
    [WARNING GPL-0302] Target density 0.6800 is too low for the available free area.

Run ``tile_place_112`` was therefore placed on a 112 x 112 um outline.
After port buffers, repair and legalization its cells and taps covered
6,326 um2. At 58% this needs a core of 10,907 um2, a square of 104.4 um.
The core is rounded to 1,935 sites by 387 rows (104.49 x 104.49 um) with
0.54 um to the die edge on each side, so the die is 105.57 x 105.57 um
(``DIE_WIDTH`` and ``DIE_HEIGHT`` in ``flow/vbs_tile.mk``). Run
``tile_place_106`` on that outline reached 57.0% (6,224 um2 of 10,918),
within the floorplan check's tolerance of 4 points. The rows carry 778 taps
and 774 end caps at a tap distance of 25 um.

Scan enable in the flow
-----------------------

The flow constraints leave ``scan_en`` free, so that shift paths get hold
repair. They first gave it the functional budget of 60% of 943 ps outside.
Placement then buffered its 6,700 loads as a chain of about 40 buffers, and
that chain set the worst slack of the first attempt at ``tile_place_112``::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: g_lane[0].u_model/er_pair_q[0][33]_reg
         566   566 v input external delay
          42   639 v load_slew1109/Y (BUFx16f_ASAP7_75t_L)
         ...
          31  1945 v load_slew906/Y (BUFx12f_ASAP7_75t_L)
               -1082   slack (VIOLATED)

Because ``scan_en`` changes only between shift and capture at the 5 ns
shift clock, the flow constraints now give its paths three periods (a
multicycle path of 3, hold 2), which is still tighter than the shift mode's
2,500 ps. Sign-off holds ``scan_en`` low in ``func`` and times it in
``shift``. The worst slack of the same placement then rose to the logic's
own figure.

============================ ============== ================
global placement, 112 um     worst slack    total negative
============================ ============== ================
``scan_en`` as data          -1,082 ps      not taken
``scan_en`` over 3 periods   -23.7 ps       -28.1 ps
============================ ============== ================

Placement repair closed the rest without timing repair
(``[INFO RSZ-0098] No setup violations found``).

Timing of the placed tile
-------------------------

``tile_place_106``, at SS with scan flops, clock gates, 5% derates and
28 ps of uncertainty, ideal clocks and wires estimated from placement::

    tns max 0.00
    wns max 0.00
    worst slack min 10.17

Every cell is LVT, because no path needed timing repair.

========================================== ======================================== ======= ======
startpoint                                 endpoint                                 stages  slack
========================================== ======================================== ======= ======
``g_lane[1].u_model/ter_q[1]_reg``         ``u_accum/g_sum[3].pre_q[31]_reg``       23      +38.9
``u_floor/f_q[6]_reg``                     ``g_lane[1].u_model/r_q[20]_reg``        23      +39.1
``u_floor/f_q[4]_reg``                     ``g_lane[0].u_model/r_q[20]_reg``        23      +39.6
``u_accum/g_sum[2].sum_q[0]_reg``          ``u_accum/g_sum[2].sum_q[38]_reg``       23      +43.0
========================================== ======================================== ======= ======

The first path is the pre-add of the two lanes' terms and the fourth the
saturating accumulator loop. Both adders reach ABC as Kogge-Stone
structures (``_80_lcu_kogge_stone`` in the synthesis log), but ABC maps
them as chains of AO221, AO31, OA21 and MAJ cells of 20 stages. Its delay
target does not bind: a synthesis with ``abc -D 800`` gave the same 41,999
cells and the same area, so ABC's own delay model sees these paths as
short and recovers area on them.
The second and third paths carry the floor ``F`` from ``vbs_floor`` into
the residual of each lane. ``F`` is not registered in the lanes, so its
flop drives both lanes through an inverter with a fanout of 6 to 8 and a
buffer, and the three-operand subtraction follows. The ten worst
endpoints all lie between +38.9 and +51.4 ps.

Floorplan check
---------------

``scripts/check_floorplan.py`` passes on the placed tile. On a copy with
``fd_ready`` moved to the north edge it fails::

    FAIL pins: fd_ready on the north edge
    check_floorplan: vbs_tile fails 1 checks

It also fails on the database before the chains are stitched (``chain 0
breaks after 0 flops``) and on a copy with the taps between x = 40 um and
x = 100 um removed (``6699 cells too far from a tap``).

Not checked
-----------

The clock tree, routing, parasitics, the FF corner and hold with real
clocks are not part of these runs. The ``ci-tile`` target was seen to fail on an SDC name that matches
nothing and on an output without a delay, but not on an unconnected supply
pin. The ``scan_en`` net is still a buffer chain (about 1.4 ns), which fits
the shift budget but is no designed tree.
