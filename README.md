# Hallein-VBS volume-backscatter suppressor

Hallein-VBS is the fog-decay fit and CFAR re-detection engine of a 256-channel
scanning automotive lidar receiver. It takes 1,024-bin histograms on a 128-bit
AXI4-Stream, fits `F + A exp(-k i)` to the first 128 bins by four Gauss-Newton
iterations, subtracts the fitted fog, re-detects targets with a cell-averaging
CFAR and sends one 64-bit result record per histogram. It is built for ASAP7 at
1.06 GHz as eight hardened `vbs_tile` partitions and a `vbs_top` with sixteen
64x256 SRAMs.

![vbs_top, routed, cells coloured by unit](runs/vbs_top_small.png)

The design is **not signed off**. `vbs_tile` is routed to GDS and its whole
`signoff run` is OPEN with 27 groups passed and one open item, the
control-logic mutant score (run `tile_route_2`). `vbs_top` is placed,
clocked and routed to GDS on the tile's routed views of `tile_route_1`, with
an ECO stage on the routed database, and its whole `signoff run` is OPEN with
25 groups passed (run `top_route_4`): setup, routing, DRC, LVS, IR drop
(1.36%), equivalence and the RTL checks pass, while hold misses by 67.5 ps at
FF on 27 endpoints, 24 pins exceed the slew limit, port skew is 100 ps
against 47 ps, and the tile's open item holds the top open. Since that run
the top's clock structure has been rebuilt and the project's clock report
passes on it at the tree stage (run `top_tree_d`), and the placement keeps
the tile channels free and the collector's output stage against the east
edge. The top on the views of `tile_route_2` with these changes
(`top_route_5`) has reached global routing, where the clock report passes at
the tree stage and hold reads -21.6 ps; it has not been routed or signed
off yet. Every miss stands in `signoff/pending` with its
figure, and `runs/top_closure.rst` and `runs/top_tree.rst` give the causes.

The RTL is frozen at commit ee9455a (the RTL last changed in 1a093aa). One
change has been made since: `vbs_top` links the tile scan chains to
`scan_in[15:0]` and `scan_out[15:0]` in its RTL, because the sign-off
equivalence and RTL checks found 32 tile `scan_in` pins connected only after
synthesis.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| tile cycles per histogram (sustained workload) | at most 1,600 | 1,398 (tile bench), 1,514 (top bench) | `signoff run` of each level, 5198772 |
| block cycles per histogram | at most 230 | 183 | top bench `workload`, 3bf7822 |
| tile setup slack, routed, SS, 5% OCV, 28 ps | at least 0 | +26.8 ps (func), +2,280 ps (shift) | `tile_route_2`, f15d8e0 |
| tile hold slack, routed, SS and FF | at least 0 | +3.2 ps (FF), +14.4 ps (SS) | `tile_route_2`, f15d8e0 |
| tile cells (synthesis) | at most 56,000, planned 42,000 | 42,299 | `tile_route_2`, f15d8e0 |
| tile outline | at most 11,150 um2 | 105.57 x 105.57 um (11,145 um2) | `tile_route_2` |
| tile utilization | 58% | 61.8% (cells and taps over the core) | `tile_route_2` |
| tile static IR drop | at most 1% | 0.40% (2.8 mV) | `tile_route_2` |
| tile power (workload run, TT) | none | 17.6 mW | `tile_route_2` |
| tile DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | `tile_route_2` |
| tile clock skew at the registers | none | 30 ps (signoff) | `tile_route_2` |
| tile port registers within 26.4 um of the south edge | every one | 213 of 213 | `check-final-tile` on `tile_route_2` |
| SLVT share | at most 35% | 0.1% in the tile | `check-final-tile`, 93b527b |
| top setup and hold, routed | at least 0 | +5.6 ps (SS setup), -65.2 ps (SS hold), -67.5 ps (FF hold, 27 endpoints) | `top_route_4`, ff2de13 |
| top outline | at most 153,600 um2 | 460.24 x 333.72 um (153,592 um2) | `top_route_4` |
| top utilization (cells, tiles and SRAMs over the core less the keep-out) | 54% | 54.2% | `check-final-top` on `top_route_4` |
| top clock groups against the tiles' register arrival (own report, tree stage) | within 30 ps, skew at most 100 ps | -25.8 to +0.3 ps, skew 80.9 ps (SS) and 55.5 ps (FF) | `top_tree_d`, d2575f0 |
| accumulator loops, flat timing of both routed levels | single cycle, positive slack, no exception | +36.8 ps setup (SS), +35.9 ps hold (FF), no exception | `flat-accumulators` on `tile_route_1` and `top_route_4`, 77663d3 |
| top static IR drop | at most 2% | 1.36% (VDD), 1.54% (VSS) | `top_route_4`, ff2de13 |
| top routing, DRC, LVS | clean | clean | `top_route_4`, ff2de13 |
| block power (workload run, TT) | none | 235.9 mW | `top_route_4` |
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
| top hold | -67.5 ps at FF on 27 endpoints of `top_route_4`, after the ECO's full reroute moved clock wires |
| top slew | 24 pins over 320 ps at SS on long nets of `top_route_4` |
| top port skew | 100 ps against 47 ps on `top_route_4` |
| top clock structure | rebuilt, and the own clock report passes at the tree stage (`top_tree_d`); not yet routed |
| tile channels and collector registers | fixed in the placement and passing there; the routed `top_route_4` still has 4 tie cells in a channel and its collector registers 119 to 121 um from the east edge |
| flat timing | 37 result-path endpoints out of the tiles' output stage miss hold by 5.2 ps at FF, which the top does not see because the tile's view gives only its late clock-to-output (`runs/tile_view_hold.rst`); every accumulator loop meets |
| levels | the top stays open while the tile's run is open |
| top on the views of `tile_route_2` | `top_route_5` at global routing (215 overflow edges, hold -21.6 ps); the signed-off figures above still come from `top_route_4` on the views of `tile_route_1` |
