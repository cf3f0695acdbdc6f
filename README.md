# Hallein-VBS volume-backscatter suppressor

Hallein-VBS is the fog-decay fit and CFAR re-detection engine of a 256-channel
scanning automotive lidar receiver. It takes 1,024-bin histograms on a 128-bit
AXI4-Stream, fits `F + A exp(-k i)` to the first 128 bins by four Gauss-Newton
iterations, subtracts the fitted fog, re-detects targets with a cell-averaging
CFAR and sends one 64-bit result record per histogram. It is built for ASAP7 at
1.06 GHz as eight hardened `vbs_tile` partitions and a `vbs_top` with sixteen
64x256 SRAMs.

![vbs_top, routed, cells coloured by unit](runs/vbs_top_small.png)

The design is **not signed off**. Release 1.0 is commit 9cb993b (tag
`v1.0`), built from a clean checkout by one `make signoff`
(`runs/release_1_0.rst`). At that release `vbs_tile` is routed to GDS and
its whole `signoff run` is OPEN with 26 groups passed and one open item, the
control-logic mutant score; its layout repeats `tile_route_2` exactly.
`vbs_top` is routed to GDS on those views and its `signoff run` FAILs on
routing, DRC and LVS (14 routing and 9 DRC markers and 3 shorts in one spot
among `u_ingest`'s north data nets), with setup -82.0 ps at SS, hold -37.7 ps at
FF, 35 pins over the slew limit and port skew 77.0 ps against 47 ps. All of
these come from the release's ECO stage, which routed every net again from
a new global route after its repair; 22 groups pass, among them IR drop,
equivalence, the benches, coverage and gate-level simulation.
`signoff run --release` fails on both levels, as it must with open items.

Since the release the ECO stage repairs setup too and routes every net
again on its earlier guides, the top's flow reads the tiles' views with
their early clock-to-output scaled for hold, global routing repairs slew
with a 20% margin, and the tree stage keeps the collector's output-stage
clock gates against the east edge. On the same detailed route as release 1.0, the
new ECO stage (`top_route_5`) ends with no routing marker and brings the
top's sign-off figures to setup -18.3 ps at SS, hold -28.8 ps at FF on 6
endpoints (met at TT), 18 slew pins and port skew 60.7 ps, and the routed
clock report to a spread of 102.2 ps, with routing, LVS and IR drop passing
(`runs/top_route_5.rst`; its DRC group had not finished when it was
recorded). Every miss stands in
`signoff/pending` with its figure, and `runs/top_closure.rst` and
`runs/top_tree.rst` give the causes.

The RTL is frozen at commit ee9455a (the RTL last changed in 1a093aa). One
change has been made since: `vbs_top` links the tile scan chains to
`scan_in[15:0]` and `scan_out[15:0]` in its RTL, because the sign-off
equivalence and RTL checks found 32 tile `scan_in` pins connected only after
synthesis.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| tile cycles per histogram (sustained workload) | at most 1,600 | 1,398 (tile bench), 1,514 (top bench) | `signoff run` of each level in `release_1_0`, 9cb993b |
| block cycles per histogram | at most 230 | 183 | top bench `workload` in `release_1_0`, 9cb993b |
| tile setup slack, routed, SS, 5% OCV, 28 ps | at least 0 | +26.8 ps (func), +2,280 ps (shift) | `release_1_0` (repeats `tile_route_2`), 9cb993b |
| tile hold slack, routed, SS and FF | at least 0 | +3.2 ps (FF), +14.4 ps (SS) | `release_1_0` (repeats `tile_route_2`), 9cb993b |
| tile cells (synthesis) | at most 56,000, planned 42,000 | 42,299 | `release_1_0`, 9cb993b |
| tile outline | at most 11,150 um2 | 105.57 x 105.57 um (11,145 um2) | `release_1_0` (repeats `tile_route_2`), 9cb993b |
| tile utilization | 58% | 61.8% (cells and taps over the core) | `release_1_0` (repeats `tile_route_2`), 9cb993b |
| tile static IR drop | at most 1% | 0.40% (2.8 mV) | `release_1_0` (repeats `tile_route_2`), 9cb993b |
| tile power (workload run, TT) | none | 17.6 mW | `release_1_0` (repeats `tile_route_2`), 9cb993b |
| tile DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | `release_1_0` (repeats `tile_route_2`), 9cb993b |
| tile clock skew at the registers | none | 30 ps (signoff) | `release_1_0` (repeats `tile_route_2`), 9cb993b |
| tile port registers within 26.4 um of the south edge | every one | 213 of 213 | `check-final-tile` in `release_1_0`, 9cb993b |
| SLVT share | at most 35% | 0.1% in the tile, 0.1% in the block | `check-final` in `release_1_0`, 9cb993b |
| top setup and hold, routed | at least 0 | -82.0 ps (SS setup, 20 endpoints), -19.2 ps (SS hold), -37.7 ps (FF hold, 252 endpoints) | `release_1_0`, 9cb993b |
| top outline | at most 153,600 um2 | 460.24 x 333.72 um (153,592 um2) | `release_1_0`, 9cb993b |
| top utilization (cells, tiles and SRAMs over the core less the keep-out) | 54% | 55.0% | `check-final-top` in `release_1_0`, 9cb993b |
| top clock groups against the tiles' register arrival (own report) | within 30 ps, skew at most 100 ps | routed: -18.1 to +30.0 ps, skew 125.5 ps at SS (`release_1_0`, 9cb993b); tree stage: -25.8 to +0.3 ps, skew 80.9 ps (SS) and 55.5 ps (FF) (`top_tree_d`, d2575f0) | as given |
| accumulator loops, flat timing of both routed levels | single cycle, positive slack, no exception | +43.1 ps setup (SS), +38.8 ps hold (FF), no exception | `flat-accumulators` in `release_1_0`, 9cb993b |
| top static IR drop | at most 2% | 1.36% (VDD), 1.54% (VSS) | `release_1_0`, 9cb993b |
| top routing, DRC, LVS | clean | 14 routing markers, 9 DRC markers and 3 shorts in one spot near (209.6, 196.1) um | `release_1_0`, 9cb993b |
| block power (workload run, TT) | none | 235.8 mW | `release_1_0`, 9cb993b |
| line and branch coverage | at least 90% | tile 100% and 100%, top 99.9% and 99.8% | `signoff --only coverage`, ee9455a |

Figures come from the runs recorded in `runs/`, whose records name their
reports. `runs/signoff.csv` holds the figures of the last whole runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python reference model and the generators of the test cases |
| `tb/` | system testbenches of both levels, unit testbenches, SRAM and ICG models |
| `tests/cases/` | inputs and expected outputs written by the generators |
| `constraints/` | SDC of each level and mode |
| `flow/` | synthesis, scan, floorplan, power grid and placement scripts under make |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations and design files |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The required tools are the machine's `signoff` command (the project's
sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3
and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

The test command is `make ci`. It runs the reference model's checks, the
four-state reset check, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the tile through global placement with its floorplan check and
`signoff run --early`, and the top's synthesis, floorplan check and
`signoff run --early` on its netlist, the top reading the placed tile's views.
The steps run in three lanes side by side, each pinned to its own cores
(`CI_CORES`, 14 by default), and the run closes with a line of counts.

`make signoff` rebuilds both levels from a clean checkout: the tile to GDS and
its views (one corner a session, from the routed database and its SPEF), the
top on those views to GDS, a whole `signoff run` of each level with
`--record`, and the project's own checks (`own-checks`: clock report, scan
flush and four-state on the final netlists, utilization, channels, SLVT share,
port registers and flat timing). It takes several hours.

Other targets: `make place cts route final abstract` (tile stages),
`make place-top cts-top route-top final-top`, `make checks`,
`make scan-flush-faults check-final-faults four-state-final-faults
clock-report-fault flat-accumulators-fault` (each own check on a bad input),
`make picture picture-top picture-units`, and `make handoff`, which writes the
hand-off views of both routed levels (GDS, LEF, netlists with and without
supply pins, SPEF at SS and FF, the signed-off SDC, Liberty at SS and FF) with
a list of the files and their commit into `build/handoff`.

## Open items

Every miss stands in `signoff/pending` with its figure and cause. In short:

| item | state |
|---|---|
| tile control-logic mutants | 13 of 20 caught (65%) against 70%; the seven survivors change no output under random traffic within the feeder and result protocols, and a larger patience does not decide them (`tb/README.rst`, Limits) |
| top routing, DRC and LVS | the release 1.0 ECO stage left 14 routing markers, 9 DRC markers and 3 shorts in one spot among `u_ingest`'s north data nets (its detailed route ended with 35 markers) |
| top setup and hold | -82.0 ps setup at SS and -37.7 ps hold at FF (252 endpoints) in release 1.0, after its ECO routed every net from a new global route; the ECO has since been replaced (`top_route_5`) |
| top slew | 35 pins over 320 ps at SS in release 1.0 (worst 425 ps), on long nets that the same route lengthened |
| top port skew | 77.0 ps against 47 ps on one port register in release 1.0 |
| top clock spread | the core_clk registers spread over 125.5 ps at SS on the routed release 1.0 top against 100 ps, where the tree stage had 87.2 ps |
| collector output stage | one clock gate that `m_axis_tready` reaches lies 118.0 um from the east edge against 115 um in release 1.0, moved there by the tree builder; fixed at the tree stage since, not yet routed |
| flat timing | setup -91.4 ps and hold -18.7 ps at SS across both levels in release 1.0; every accumulator loop meets |
| levels | the top stays open while the tile's run is open |
