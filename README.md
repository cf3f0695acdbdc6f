# Hallein-VBS volume-backscatter suppressor

Hallein-VBS is the fog-decay fit and CFAR re-detection engine of a 256-channel
scanning automotive lidar receiver. It takes 1,024-bin histograms on a 128-bit
AXI4-Stream, fits `F + A exp(-k i)` to the first 128 bins by four Gauss-Newton
iterations, subtracts the fitted fog, re-detects targets with a cell-averaging
CFAR and sends one 64-bit result record per histogram. It is built for ASAP7 at
1.06 GHz as eight hardened `vbs_tile` partitions and a `vbs_top` with sixteen
64x256 SRAMs.

![vbs_top, routed, cells coloured by unit](runs/vbs_top_small.png)

The design is **not signed off**. Its one open item is the tile's
control-logic mutant score (13 of 20 caught against 70%), which leaves the
tile's `signoff run` OPEN and, through the level check, the top's as well.

`vbs_top` is closed in run `top_route_6v` (commit a575580 with the tree
stage of a33fa51, which 190da0c restores): its whole `signoff run` is OPEN
with 28 groups passed and levels as the only open group, with setup +5.3 ps
at SS, hold +3.0 ps at FF, port skew 46.0 ps against 47.15 ps, and clean
DRC, LVS and routing (`runs/top_route_6.rst`). Every own check passes on it
but the clock report, whose spread (108.8 ps at SS) and FF offset (-30.6 ps)
stand just over its bounds. The fixes since release 1.0 are clock gates and
port registers aligned to their clock's mean after the tree, hold repair
that keeps a setup margin, an ECO stage that times the nets it changes on
placement estimates and upsizes the drivers of nets near the slew limit, and
a Vt stage on the routed database. This layout has not yet been rebuilt by
one `make signoff` from a clean checkout.

Release 1.0 is commit 9cb993b (tag `v1.0`), built from a clean checkout by
one `make signoff` (`runs/release_1_0.rst`). At that release `vbs_tile` was
OPEN on the mutant score alone, and `vbs_top` FAILed on routing, DRC and
LVS, setup (-82.0 ps), hold (-37.7 ps), slew and port skew (77.0 ps), all
left by the ECO stage of that time, which routed every net from a new global
route.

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
| SLVT share | at most 35% | 0.1% in the tile, 0.5% of the top's own cells, 0.2% in the block | `check-final` on `top_route_6v`, a575580 |
| top setup and hold, routed | at least 0 | +5.3 ps (SS setup), +18.3 ps (SS hold), +3.0 ps (FF hold) | `top_route_6v`, a575580 |
| top port skew | at most 47.15 ps | 46.0 ps | `top_route_6v`, a575580 |
| top outline | at most 153,600 um2 | 460.24 x 333.72 um (153,592 um2) | `top_route_6v`, a575580 |
| top utilization (cells, tiles and SRAMs over the core less the keep-out) | 54% | 55.0% | `check-final-top` on `top_route_6v`, a575580 |
| top clock groups against the tiles' register arrival (own report) | within 30 ps, skew at most 100 ps | routed: -26.1 to +24.1 ps, skew 108.8 ps at SS; -30.6 ps at FF | `top_route_6v`, a575580 |
| accumulator loops, flat timing of both routed levels | single cycle, positive slack, no exception | +43.1 ps setup (SS), +38.8 ps hold (FF), no exception | `flat-accumulators` on `top_route_6v`, a575580 |
| flat timing of both routed levels | at least 0 | +0.4 ps setup (SS), +19.8 ps hold (SS), +3.0 ps hold (FF) | `flat-timing` on `top_route_6v`, a575580 |
| top static IR drop | at most 2% | 1.36% (VDD), 1.54% (VSS) | `signoff --only levels,power,ir` on `top_route_6v`, a575580 |
| top routing, DRC, LVS | clean | clean | `top_route_6v`, a575580 |
| block power (workload run, TT) | none | 236.0 mW | `signoff --only levels,power,ir` on `top_route_6v`, a575580 |
| CI run time | about 20 minutes | 765 s; about 12 minutes (longest lane, top mutants, 709 s) | the landing CI of 48e430f; a clean clone of 364947c with an empty HOME and 14 cores |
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
| levels | the top stays open while the tile's run is open |
| top clock report | the routed core_clk registers spread over 108.8 ps at SS against 100 ps and sit -30.6 ps from the tiles at FF against 30 ps (`top_route_6v`); the late end is the 35 registers behind `g_feeder[6]`'s pass gate, and a wider alignment that reached them at the tree stage routed worse (`top_route_7`) |
| clean rebuild | `top_route_6v` was built stage by stage; one `make signoff` from a clean checkout has not been run on the flow that made it |
