Clock tree, routing and sign-off of vbs_tile
============================================

The placed tile of ``tile_place_106`` was taken through its clock tree,
global and detailed routing, filling, extraction and GDS, and then through
a whole ``signoff run`` (run ``tile_route_1``, commit f332702 for the
layout scripts). The verdict is OPEN, with the control-logic mutant score
as the only open item.

Clock tree
----------

The tree is built in LVT from BUFx4 to BUFx12f cells, with a BUFx12f root
and the clock wires estimated on M5. The builder puts the twelve clock
gates on a tree of their own and balanced it against the register tree
with seven delay buffers. The SDC is read again once the tree is built, so
that the port budgets count from the registers' mean arrival, and setup and
hold are repaired with the SS and FF views loaded together.

Before repair the worst hold slack was -37.9 ps, on the reset input
``rst_n_q_reg/D``, and 1,316 endpoints missed hold, most of them scan
inputs between neighbouring flops of a chain. Repair inserted 1,821 hold
buffers (2% of the area) for a 10 ps margin, which is left for the few
picoseconds that flat timing reads worse inside a block.

Routing
-------

Global routing on M2 to M5 with a 25% adjustment on every layer found no
overflow. M2 was the fullest layer at 46% of its derated capacity, and M5
carried 2.7%. Repair on the global routes inserted 7 buffers for setup and
57 for hold. Detailed routing started with 13,140 violations and ended
clean after six iterations, in 28 minutes on 8 threads with 14.5 GB at the
peak. No antenna rule applies to the kit.

Three stages failed once on the way and were fixed in the scripts:

* ``[ERROR DPL-0050] No fillers found for SLVTN.`` The 30 SLVT cells that
  setup repair chose sit in rows of their own implant, so filling now uses
  the filler and decap cells of both Vt flavours.
* ``invalid command name "find_physical_only_masters"``: a flow utility
  that the project's scripts do not load. The final stage lists the filler,
  decap and tap masters itself.
* ``Cannot determine format from filename in Layout.write``: the GDS is now
  streamed to a temporary name that ends in ``.gds``.

Figures
-------

=============================== ============== =============== ================
stage                           WNS (ps)       hold (ps)       cells
=============================== ============== =============== ================
placement (``tile_place_106``)  +38.9          +10.2           44,014
clock tree, after repair        +16.8          +7.8            45,905
global route, after repair      +10.2          +10.0           45,969
routed, extracted (SS)          +28.0          +14.0           45,969
routed, extracted (FF hold)     n/a            +6.1            45,969
=============================== ============== =============== ================

The routed figures are the sign-off run's. It also gives a clock latency of
215 ps (midway between early and late arrival) with 25 ps of skew at SS,
17.6 mW in the workload run, a static IR drop of 0.38% (2.7 mV), no DRC or
router violation, 60.7% of the core in cells and taps, and a setup slack
of +2,235 ps in the shift mode. The project's clock report gives the late
arrival at the 6,722 registers as 223 to 251 ps at SS (28 ps apart) and 131
to 147 ps at FF.

The tile's views for the top are written from this database with its SPEF,
one corner a session and without port drivers. Their clock tree paths are
167.7 and 206.2 ps at SS and 104.5 and 126.0 ps at FF.

What is open
------------

* The control-logic mutant score stays at 13 of 20 (listed in
  ``signoff/pending``).
* The tile's Liberty views carry no slew limit on their inputs; the top
  sets the kit's limit on its nets instead.
