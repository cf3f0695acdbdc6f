Second pass on vbs_top
======================

The second top run (``top_route_3``) and its ECO (``top_route_4``) take the top again from its power
grid, with the tile chains linked in the RTL, and fixes the causes that the
reports of ``top_route_1`` and ``top_route_2`` named. The tile and its views
are those of ``tile_route_1``.

Trial run
---------

A trial (``top_trial_a``) took the previous netlist through the new grid
halo, the channel blockages, buffers at the SRAM and tile clock pins and the
M7 clock estimate, up to detailed routing. Global routing had no overflow,
and detailed routing ended with two markers, both between a clock port and
its neighbouring pin. On its extracted parasitics setup met at SS
(+38.2 ps), and hold missed by 31.8 ps at SS and 77.9 ps at FF, on the
write data of the SRAMs of column 1:

::

    u_sram_1_0.u_ram/clk 307.6      u_sram_2_0.u_ram/clk 239.6
    u_sram_5_1.u_ram/clk 315.2      u_sram_3_1.u_ram/clk 229.5
    u_sram_5_1.u_ram/wd_in[106] (fakeram7_64x256)  366.15  288.26  -77.90 (VIOLATED)

Three clock pins (``u_ingest.done_q[7]``, a long-count register and the
core reset synchronizer) had 108 to 141 ps of slew at TT.

Causes and fixes
----------------

Strap ends at the tile pins. The band's M5 straps ended on the south tiles'
north edge, where the tiles' M5 signal pins sit, and every routing, DRC and
LVS marker of ``top_route_1`` lay there. The tile grid now has a 1 um halo,
so those straps stop 1 um short of each tile edge. M5 shapes within 1 um of
a tile fell from 212 to 8, and M6 over the tiles is unchanged (400 shapes).

Logic in the tile channels. Global placement filled the channel between
tiles 5 and 6 with 1,378 cells of the register file, which sits under the
south-edge pins. Soft blockages over the six channels keep global placement
out (80 cells were left after it), and the cells that repair and
legalization still put there are moved 6 um into the band before the
legal placement (68 cells, none left).

Clock trunks across the keep-out. In the routed ``top_route_1`` database
the SRAMs of column 1 (``u_sram_1_*`` and ``u_sram_5_*``) were clocked
70 to 90 ps after the other SRAMs and after the ingest registers that write
them, which gave the 1,170 hold misses at FF. The SRAM and tile H-trees put
their root and half buffers in the middle of the band, which lies on the
TSV keep-out, so legalization moved the west half buffer to the keep-out's
edge and its wire to column 1 was routed around the blocked square. The
trunks now run 2 um south of the keep-out, and each SRAM and tile pin has a
buffer of its own beside it. In the first run with these trees (placement
estimates at FF) the sixteen SRAM clock pins lie within 16 ps of each other.

Clock estimates. The alignment of the top's registers to the tiles'
register arrival used clock wires estimated on M5. On the routed
``top_route_1`` database an M7 estimate came within 16 ps of the extracted
mean arrival of each group, where M5 read the tile pins 50 ps late:

============================= ========= ========= ========= =========
arrival at SS (ps)            regs      cfg regs  SRAMs     tile pins
============================= ========= ========= ========= =========
extracted (SPEF)              481.9     522.0     429.9     274.4
placement estimate, M5        538.5     525.9     459.4     324.4
placement estimate, M7        497.9     515.1     407.8     276.8
============================= ========= ========= ========= =========

The alignment and the repair after the tree now estimate clock wires on M7.

Long clock sinks. The tree builder hung some registers and clock gates
directly on branch nets up to 129 um from their buffer, which gave them up
to 141 ps of clock slew at TT against the 60 ps limit. Every clock sink more
than 30 um from its driver now gets a buffer beside it (19 in this run).

Clock port nets. The clock ports' nets carried the tree's double-spacing
rule, which the router could not meet at pins one track from their
neighbours (two M7 spacing markers at the south edge in a trial run). The
rule is taken off those two short nets.

IR drop. The drop at the tiles came mostly from the tiles' own M5 straps and
from the top's M9 and M8. An analysis of the floorplan's grid alone with the
tiles' power (17.6 mW each) gave 17.7 mV (2.52%) with one 1.6 um strap of
each rail on M8 and M9, and 9.5 mV (1.35%) with three 2 um M9 straps of each
rail under every bump column and two 2 um M8 straps of each rail every
20 um. pdngen drops a strap of such a group whose gap to the next is under
about 2.4 um. Each bump now feeds every strap of its group.

Hold repair on the global routes. With the trees fixed, hold repair after
global routing found 548 endpoints to repair and took about 20 minutes,
against more than 25 minutes without an end before, so it is on again.

Results
-------

The whole ``signoff run`` of ``top_route_3`` is OPEN with 25 groups passed.
Routing, DRC, LVS, IR drop, equivalence and the RTL checks, which failed in
``top_route_2``, now pass:

::

    PASS  equiv        6 of 6 items passed, 84 s
    OPEN  electrical   7 of 13 items passed, 86 s
    OPEN  slack        30 of 36 items passed, 87 s
    OPEN  clocks       13 of 16 items passed, 215 s
    PASS  routing      6 of 6 items passed, 491 s
    PASS  lvs          7 of 7 items passed, 558 s
    PASS  ir           2 of 2 items passed, 559 s
    PASS  drc          3 of 3 items passed, 1810 s
    SIGNOFF OPEN vbs_top (not signed off): 25 passed; open: slack, clocks,
        electrical, levels

Run ``top_route_3`` took the top with the linked tile chains from its grid
to GDS on 8 threads: the tree stages in about 5 minutes, global routing with
its repairs in 28 minutes (822 hold buffers after the tree, 22 more on the
global routes), and detailed routing in 46 minutes, ending with no marker.

================================= ===================== =====================
figure                            ``top_route_2``       ``top_route_3``
================================= ===================== =====================
setup, SS                         -74.9 ps              +7.1 ps
hold, SS / TT / FF                -53.0 / -60.0 / -76.3 -59.9 / -54.3 / -54.8
hold endpoints missed at FF       1,170                 320
pins over the slew limit, SS      80                    51
port skew, SS (limit 47 ps)       128 ps                82 ps
clock pin slew at TT (limit 60)   373 ps                passes
static drop, VDD / VSS            2.55% / 2.11%         1.36% / 1.54%
router markers, shorts            94, 19                0, 0
LVS shorts                        1                     0
equivalence and RTL macro pins    32 differ             pass
logic cells in the tile channels  1,378                 4 (tie cells)
SRAM clock pins, spread at SS     125 ps                37 ps
================================= ===================== =====================

The remaining hold misses come from clock gates that the tree builder
placed far from their driving buffer. The buffer that is now put beside
such a sink cures its slew but not the wire's delay, so the gate's
registers are clocked late:

::

    97.3  299.2 ^ clkbuf_sink_18/Y (BUFx8_ASAP7_75t_L)
    15.1  314.3 ^ u_settings.u_live_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     3.9  358.1 ^ u_settings.k_max_q[5]_reg/CLK (SDFHx1_ASAP7_75t_L)
               -43.2   slack (VIOLATED)

The SRAMs of column 1 are still clocked about 20 ps after the others at FF
(241.6 to 246.4 ps against 218.3 to 227.9 ps), which leaves -15.3 ps on the
write data of ``u_sram_1_1``. The alignment chain is three buffers long, so
the SRAM branch, tapped at its end, clocks the SRAMs 105 ps before the
tiles' register arrival at SS, where the plan asks for about 40 ps.

The project's own checks on ``top_route_3``: the scan flush passes through
all 20 chains (56,534 flops, 616 s), the four-state check passes (3,229
samples), utilization is 54.2% and SLVT 0.1%. Four tie cells stand in the
channel between tiles 5 and 6, the collector's output registers lie 119 to
121 um from the east edge against 115 um, and the clock report fails on the
register skew (143 ps), the cfg_clk registers (+30.3 ps) and the early
SRAMs. Flat timing at SS misses setup by 1.1 ps on two ``u_ingest.done_q``
registers and hold by 59.9 ps (30 endpoints); the accumulator loops keep
+36.8 ps of setup and +78.6 ps of hold, the feeder paths +245.9 ps and the
result paths +87.8 ps of setup. At FF flat timing finds the same 320 hold
misses as the top's own run; the accumulator loops keep +35.9 ps, the
paths out of the tiles' output stage, whose take, request and release
registers missed by 71.1 ps into their feeder in ``top_route_1``, keep
+21.2 ps, and the paths into the tiles' input registers +2.9 ps.

ECO on the routed database
--------------------------

Run ``top_route_4`` adds a scripted ECO stage (``flow/eco_top.tcl``) on the
routed ``top_route_3`` database. It extracts the routed database, repairs
slew and hold on those parasitics at SS and FF (44 slew buffers, 838 hold
buffers, hold then +10 ps at the repair's margin), places the new cells
among the locked ones and routes every net again from new global routes,
because the router's incremental mode on this database rerouted every net
against the old wires (over 880,000 markers in its first iteration in a
trial). Detailed routing ended with no marker after 46 minutes. The whole
``signoff run`` is again OPEN with 25 groups passed:

============================= ===================== =====================
figure                        ``top_route_3``       ``top_route_4``
============================= ===================== =====================
setup, SS                     +7.1 ps               +5.6 ps
hold, SS / TT / FF            -59.9 / -54.3 / -54.8 -65.2 / -68.2 / -67.5
hold endpoints missed, FF     320                   27
pins over the slew limit, SS  51                    24
port skew, SS                 82 ps                 100 ps
static drop, VDD / VSS        1.36% / 1.54%         1.36% / 1.54%
routing, DRC, LVS             clean                 clean
============================= ===================== =====================

Routing every net again moved the clock wires too, so the paths that the
repair had left near zero came back up to 67.5 ps short, on shift and
capture paths into ``g_feeder[1]`` and the result stages, and port skew
rose to 100 ps (``u_result_stage_5.data_q[0]`` clocked 101 ps after the
mean). Flat timing on ``top_route_4`` meets setup at SS (+9.8 ps) and
misses hold on 64 endpoints at FF, 37 of them out of the tiles' output stage
into the result stages (-5.2 ps); the accumulator loops keep +36.8 ps of
setup and +35.9 ps of hold at FF. The scan flush (20 chains, 634 s) and the
four-state check pass on its netlists.

What is next
------------

A hold ECO that keeps the clock wires, routing only the new cells' nets,
and clock gates placed beside their driving buffer before the tree is built
would clear the hold misses. The SRAM branch needs delay of its
own ahead of its root, and the electrical repair after global routing needs
a slew margin on the long scan and result nets. Every remaining miss stands
in ``signoff/pending``.
