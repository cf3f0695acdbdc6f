Hallein-VBS integration notes
=============================

The block is ``vbs_top``, a 460.24 x 333.72 um macro for the logic die of
the stacked SPAD receiver, one per chip. It holds eight hardened
``vbs_tile`` partitions and sixteen ``fakeram7_64x256`` histogram buffers.
Histograms enter on the north edge, results leave on the east edge, and the
clocks, resets, AXI4-Lite and scan are on the south edge. A 45 x 45 um
keep-out inside the outline is left for the TSV field that supplies the
SPAD die. The design and its derivations are in the Hallein-VBS
specification, and the ports and registers in the Hallein-VBS interface
specification.

Neither level is signed off. The tile's sign-off run (release 1.11) is
OPEN with one open item, the control-logic mutant score, and the top's
(release 1.12) is OPEN on the tile's level alone; its routing, LVS, DRC,
timing, slew, clocks, IR drop and power pass. The README lists the open
items.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/<level>/``, with ``<level>`` being ``vbs_tile`` or
``vbs_top``, and lists every file with its checksum, the run and the commit
in ``build/handoff/MANIFEST.txt``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - GDS
     - ``<level>.gds``
     - The top's GDS contains the tile's. The SRAM cells are empty, because
       the kit has no layout for ``fakeram7_64x256``, so the SRAM layout
       must be merged in at integration.
   * - LEF
     - ``<level>.lef``
     - abstract of the routed level
   * - Verilog netlist without supply pins
     - ``<level>.v``
     - filler, decap and tap cells left out
   * - Verilog netlist with supply pins
     - ``<level>_pg.v``
     - filler, decap and tap cells left out
   * - SPEF
     - ``<level>_SS.spef``, ``<level>_FF.spef``
     - The kit has one set of extraction rules, so both corners carry the
       same parasitics.
   * - SDC
     - ``<level>_<mode>_<corner>.sdc``, modes ``func`` and ``shift``,
       corners SS, TT and FF
     - The constraints of each mode as sign-off resolves them at the
       corner, in plain SDC that OpenSTA reads alone: each port budget
       names its reference register's clock pin (``-reference_pin``), and
       the header gives that pin's clock arrival and the mean of the
       clock's registers. ``make handoff`` reads each file back in OpenSTA
       with the netlist and SPEF, and fails unless the worst slacks of the
       design, of its inputs and of its outputs match the writing session
       and the reference pins match sign-off's own session.
   * - Liberty
     - ``<level>_SS.lib``, ``<level>_FF.lib``
     - timing model of the routed level, written without port drivers

The tile's Liberty views are written from the routed tile with its SPEF.
They carry no slew limit on their inputs, so the
parent sets the kit's 320 ps limit on the nets that reach them.

Clocks
------

``core_clk`` runs at 1.06 GHz (943 ps) or below. ``cfg_clk`` is divided by
two from the same source outside the block, with each rising edge on a
rising edge of ``core_clk`` at the block's pins. The constraints create
both clocks at the pins with coincident rising edges and no source
latency. The paths between them are timed in one ``core_clk`` period and
cross without synchronizers, so no other phase is supported. Skew between
the two pins is not modelled beyond the clock uncertainty of 28 ps (setup)
and 8 ps (hold).

The AXI4-Lite ports are on ``cfg_clk``, so the AXI4-Lite master must be
clocked by ``cfg_clk`` or a clock of the same phase at the boundary. The
stream ports and scan chains 0 to 18 are on ``core_clk``, and scan chain 19
is on ``cfg_clk``.

Inside the block the registers of both clocks are clocked late, at the
tiles' register arrival. The port budgets below count from a reference
register of each clock, the one that sign-off finds nearest the mean clock
arrival of the top's registers of that clock at each corner, so the
neighbours' clocks must be balanced to it. In ``release_1_12``:

.. list-table::
   :header-rows: 1

   * - clock
     - SS, after the clock pin
     - FF, after the clock pin
   * - ``core_clk``
     - 446.4 ps (``u_settings.k_max_q[3]_reg``; mean 446.4 ps)
     - 282.1 ps (``u_ingest.low_q[32]_reg``; mean 282.1 ps)
   * - ``cfg_clk``
     - 439.8 ps (``u_regs.k_min_q[15]_reg``; mean 436.6 ps)
     - 271.8 ps (``u_regs.cfar_min_q[10]_reg``; mean 271.8 ps)

The hand-off SDC of each mode and corner names these registers in its port
budgets and gives their arrival in its header.

In the ``shift`` mode both clock pins run the 200 MHz shift clock, aligned
as in ``func``.

Resets
------

Both resets are active low. Either edge of each may come at any time:
both the assertion and the release are sampled on the reset's own clock
through a two-flop synchronizer, so that clock must run for the minimum
assertion below.
``cfg_rst_n`` also passes a second synchronizer on ``core_clk``. The
block's constraints bound the path from each reset pin to its first
synchronizer stage to 943 ps and check no hold on it.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - clears
     - keeps
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - buffers, tiles, both streams, counters, sticky status
     - shadow and live settings
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (16 ``core_clk`` cycles)
     - shadow and live settings, AXI4-Lite state
     - histograms in flight, which finish with their latched settings

No port accepts a transfer while the logic behind it is in reset. After
a reset is released at its pin, the first transfer can be accepted on the
fourth edge of its clock. The histogram source and the result receiver must
share ``core_rst_n`` with the block, as AXI4-Stream requires. A result cut
by a core reset is dropped by the receiver, and a packet cut by it is not
resent. The AXI4-Lite master must share ``cfg_rst_n``. After a cfg reset
the settings are back at their defaults, and software writes them again
and commits.

Settings and streams
--------------------

Software writes the settings registers and then writes 1 to
``CONTROL.COMMIT``. Histograms taken by a tile after the commit use the new
settings, and histograms already taken finish with the ones they latched. A
setting written without a commit has no effect.

A histogram is a packet of 128 beats with ``tlast`` on the last one.
Short and long packets are padded or cut and flagged in their results, so
the result stream holds one record per packet in packet order.
``s_axis_tready`` falls only during a short packet's padding and while the
next buffer in rotation is busy. At the sustained rate the block takes 183
``core_clk`` cycles per histogram against a limit of 230 (top bench,
workload run).

Port budgets
------------

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output loads
5 fF in the block's constraints. The budget is the time the outside of the
block may take, counted from the mean clock arrival at the block's
registers. The Hallein-VBS specification, section Timing budgets, derives
them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, ``func``
     - outside, ``shift``
   * - ``s_axis_*``
     - ``core_clk``
     - 425 ps in and out
     - 2,500 ps
   * - ``m_axis_*``
     - ``core_clk``
     - 380 ps in and out
     - 2,500 ps
   * - ``s_axil_*``
     - ``cfg_clk``
     - 943 ps in and out
     - 2,500 ps
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``core_clk``
     - 471.5 ps
     - 2,500 ps
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``cfg_clk``
     - 943 ps
     - 2,500 ps
   * - ``scan_en``
     - none
     - tied low
     - changed only with both clocks stopped (Scan)
   * - ``core_rst_n``, ``cfg_rst_n``
     - none
     - either edge at any time, sampled on the reset's own clock
     - as in ``func``

The tile's own ports, which only the top reaches, have 60% of the period
outside in ``func`` and 50% in ``shift``.

Pin map
-------

Positions are from the block's lower left corner. The pins within each
region are ordered by the pin placer, at least one track apart.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - region
     - layer
   * - ``s_axis_*`` (139 pins)
     - north
     - above the tile channels between columns 1 and 2 and between
       columns 2 and 3
     - M7
   * - ``m_axis_*`` (67 pins)
     - east
     - y 136.9 to 196.9 um
     - M6
   * - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``,
       ``s_axil_*``
     - south
     - above the tile channel between columns 1 and 2, near the middle of
       the edge
     - M7
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - above the tile channel between columns 2 and 3
     - M7
   * - ``VDD``, ``VSS``
     - none
     - bump array over the block
     - M9

The tile columns start at x 1.15, 118.66, 236.02 and 353.52 um and are
105.57 um wide, so the channels between them are about 11.9 um wide.
Signals route on M2 to M7 inside the block. M8 and M9 carry its power
grid.

Supply and bumps
----------------

The block has one voltage domain, ``VDD`` and ``VSS``, and takes power
only through its M9 bumps. Each rail has a 16 um pad every
40 um in both directions, and the VSS array is offset from the VDD array by
20 um in both directions.

.. list-table::
   :header-rows: 1

   * - rail
     - pad centres, x
     - pad centres, y
     - pads
   * - VDD
     - 30.48 to 430.48 um, every 40 um
     - 46.86 to 286.86 um, every 40 um
     - 73
   * - VSS
     - 10.48 to 450.48 um, every 40 um
     - 26.86 to 306.86 um, every 40 um
     - 95

Pads that would touch the TSV keep-out are left out, four of VDD and one of
VSS. The static IR-drop limit of 3% per rail is shared as 2% in the top and
1% in each tile, and the analyses take the bumps as their sources, so the
drop ahead of the bumps is not part of it. The measured drops are 1.54% at worst in the top and
0.40% in the tile (``release_1_5``). The block takes 236.0 mW in the
workload run at TT (``release_1_5``).

TSV keep-out
------------

The keep-out spans x 115.57 to 160.57 um and y 161.05 to 206.05 um, a
45 x 45 um square centred at 30% of the width from the west edge and 55%
of the height from the south edge. It holds no cell, no wire on any layer
from M1 to M9, no power strap and no bump pad. It is left whole for the TSV
field.

Scan
----

The block has 20 scan chains of ``SDFHx1`` flops, which invert at every
stage, and every clock gate opens while ``scan_en`` is high. Chains 0 to 15
run through two tiles each. Chain ``4j + k`` enters at ``scan_in[4j+k]``,
passes chain ``k`` of tile ``2j`` and then of tile ``2j + 1``, and leaves at
``scan_out[4j+k]``. Chains 16 to 18 hold the top's own ``core_clk`` flops,
and chain 19 its ``cfg_clk`` flops. Each tile has four chains on
``core_clk``.

Shift runs at 200 MHz on both clock pins with ``scan_en`` held high. A
test program changes ``scan_en`` only with both clocks stopped, at least
5 ns (one shift period) after the last rising edge at the clock pins, and
gives the next rising edge at least 5 ns after the change; this holds for
the change from shift to capture and back. The ``shift`` constraints bound
every path from the ``scan_en`` pin to an SE or clock-gate test-enable
pin, the tiles' included, to those 5 ns, and the tile's own constraints
time it as a ``core_clk`` input with half the shift period outside. In
system use ``scan_en`` is tied low. A
flush through all 20 chains (56,550 flops) takes 3,482 shift cycles, 17.4 us
at 5 ns. The scan flush on the final netlists passes through every chain
(20 chains, 56,550 flops, ``release_1_5``).

Estimates and figures not yet measured
--------------------------------------

The SRAM's Liberty is a typical view only. The block's constraints derate
its delays by a further 10% at every corner, which makes its 218 ps access
240 ps. Every figure that depends on that view is an estimate:

* the top's setup and hold slack (+11.0 ps setup at SS and -4.0 ps hold at
  FF in ``release_1_6``)
* the flat timing of both levels, apart from the accumulator loops inside
  the tiles
* the feeder path slack (+165.4 ps setup at SS and +227.7 ps hold at FF in
  the flat timing of ``release_1_5``)
* the hold of about 50 ps that the SRAM inputs need

The static IR drop and the power of the top take each SRAM at the given
2.5 mW, so they are estimates as well. No SRAM view at SS or FF is
available, so none of these figures has been measured on a characterized
SRAM. The port registers' clock arrival is recorded at SS only, and so are
the tile's sign-off latency and skew.
