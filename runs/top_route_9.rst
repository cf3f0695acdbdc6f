Top with a clear border around the keep-out
===========================================

Release 1.1 failed routing and LVS on three markers that the ECO stage's
detailed route left at the north-east corner of the TSV keep-out
(``runs/release_1_1.rst``). Run ``top_route_9`` took the top again from
its floorplan (commit edee625, then be97a93 from global route on) with the
synthesized netlist and the tile of release 1.1, at 8 threads a stage.

Cause
-----

The keep-out's placement blockage and its routing obstruction were the
same 45 x 45 um square, whose edges (115.573 and 160.573 um in x) fell
between the tracks of every layer. The rows were cut at the square, so the
3.8 um of rows between its east edge and ``u_sram_1_0`` (placed 5 um east
of it) filled with 203 buffers, the repeaters of the long
buses that pass the keep-out, over 85 rows (183.1 to 206.0 um), beside 226
taps that abutted the obstruction. The
router's congestion report of the ECO route put the vertical overflow in
that strip (capacity 21, usage 22 at 162.45, 205.20 um), and its last
markers were a via of ``net9725`` overlapping the obstruction's corner by
2 nm on M2 and M3 and a short of ``net9143`` with VSS on M3, 1.8 um east of
the corner.

The global route did not start clean either. With ten congestion
iterations, release 1.1's route ended with 224 overflowed edges before
repair and 219 after it, and those went on to the detailed router.

Changes
-------

Floorplan (edee625). The routing obstruction on each layer reaches outward
to that layer's nearest tracks, at most 0.07 um beyond the square. The
placement blockage covers the square and a halo of four rows (1.08 um) on
the row and site grid, and every gap under 6 um between the halo and a
macro is blocked too: the 3.9 um strip east of the keep-out along
``u_sram_1_0`` and the 1.3 um strip south of it above ``u_sram_5_0``. The
rows are cut at every blockage, so no tap or cell stands there. The
floorplan check accepts a placement blockage that covers the keep-out and
an obstruction on every layer that covers it and reaches at most 0.1 um
beyond it; on a copy with the M5 obstruction shortened by 0.5 um and the M7
one widened by 2 um it reported ``FAIL keepout: no routing blockage on M5,
M7``.

Global route (be97a93). Forty congestion iterations in place of ten.

Results
-------

On the new floorplan no cell lies in the blockages after the tree stage
(query on ``4_cts.odb``), and the repeaters line the halo's north edge.

=================================== ================ ================
figure                              release 1.1      top_route_9
=================================== ================ ================
setup after placement (SS)          +7.0 ps          +22.5 ps
tree stage setup / hold             +22.01 / +3.61   +17.50 / +6.74
overflow, first global route        224 edges        0 edges
overflow after repair, 10 rounds    219 edges        247 edges
overflow after repair, 40 rounds    not run          0 edges
global route setup / hold           +9.3 / -30.5 ps  +14.5 / -6.7 ps
=================================== ================ ================

The 247 edges at ten rounds were the same route that a separate session at
4 threads brought to zero at its tenth round of forty; with forty the
stage itself ended at zero. The router's report names the rounds only in
the log (``GRT-0102``), and its congestion file lists one region for
hundreds of edges, so the location of those edges was not mapped. The
detailed route of ``top_route_9`` was stopped in its third iteration
(2,923 markers, against 2,562 for release 1.1 at that point) to give the
cores to release 1.2, which builds the same flow from a clean checkout and
is the run that judges the corner.
