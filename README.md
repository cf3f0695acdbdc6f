# Hallein-VBS volume-backscatter suppressor

Hallein-VBS is the fog-decay fit and CFAR re-detection engine of a 256-channel
scanning automotive lidar receiver. It takes 1,024-bin histograms on a 128-bit
AXI4-Stream, fits `F + A exp(-k i)` to the first 128 bins by four Gauss-Newton
iterations, subtracts the fitted fog, re-detects targets with a cell-averaging
CFAR and sends one 64-bit result record per histogram. It is built for ASAP7 at
1.06 GHz as eight hardened `vbs_tile` partitions and a `vbs_top` with sixteen
64x256 SRAMs.

![vbs_top, routed, cells coloured by unit](runs/vbs_top_small.png)

The design is **not signed off**. At release 1.1 (commit af9846f, tag
`v1.1`, `runs/release_1_1.rst`), built from a clean checkout by one
`make signoff`, the open items are:

- `vbs_tile` is OPEN on its control-logic mutant score alone: 13 of 20
  caught against 70%. The seven survivors change no output under any
  input that the feeder and result protocols allow (`tb/README.rst`,
  Limits), so the tile's run and, through the level check, the top's stay
  open.
- `vbs_top` FAILs on routing and LVS: its ECO stage's detailed route left
  3 markers at the north-east corner of the TSV keep-out, two shorts of
  `net9725` with the keep-out's obstruction and one short of `net9143`
  with VSS, which LVS reports as well.
- `vbs_top` FAILs on port skew by 0.5 ps: `u_settings.commit_last_q` is
  clocked 47.6 ps after the mean of the core_clk port registers at SS
  against 47.15 ps.
- The own clock report fails at SS: the top's core_clk registers spread
  over 109.4 ps against 100 ps. The late end is the group of registers
  behind `g_feeder[6]`'s pass gate, which three tree-stage designs have not
  brought closer (`runs/top_route_6.rst`).

Every other group of both levels passes at release 1.1, with the top's
setup at +13.4 ps (SS) and hold at +2.5 ps (FF), and so do the scan flush,
the four-state check, utilization, channels, SLVT share, port registers and
flat timing with every accumulator loop single-cycle. The same flow built
stage by stage (`top_route_6v`) had routed without a marker and with a port
skew of 46.0 ps, so its route and port skew do not repeat exactly from one
build to the next.

After the release, the Vt stage trims port registers that routing leaves
late (commit 5210a2a). On release 1.1's database (`top_route_8`,
`runs/top_route_8.rst`) it moved `u_settings.commit_last_q` from +47.0 to
+34.9 ps with one leaf buffer, and the top's whole `signoff run` then
passes `clocks` with a port skew of 36.2 ps and FAILs only on routing and
LVS, from the three markers at the keep-out's corner. A stage that routed
the marked nets again rerouted every net, as the detailed router does in
any ECO, and left 29 markers, 16 of them at the same corner; it was
stopped and removed. The corner needs a routing margin around the keep-out
in the floorplan and a new top run. `top_route_8` has not been rebuilt by
one `make signoff` from a clean checkout.

Release 1.0 is commit 9cb993b (tag `v1.0`, `runs/release_1_0.rst`). At
that release `vbs_tile` was OPEN on the mutant score alone, and `vbs_top`
FAILed on routing, DRC and LVS, setup (-82.0 ps), hold (-37.7 ps), slew and
port skew (77.0 ps), all left by the ECO stage of that time.

The RTL is frozen at commit ee9455a (the RTL last changed in 1a093aa). One
change has been made since: `vbs_top` links the tile scan chains to
`scan_in[15:0]` and `scan_out[15:0]` in its RTL, because the sign-off
equivalence and RTL checks found 32 tile `scan_in` pins connected only after
synthesis.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| tile cycles per histogram (sustained workload) | at most 1,600 | 1,398 (tile bench), 1,514 (top bench) | `signoff run` of each level in `release_1_1`, af9846f |
| block cycles per histogram | at most 230 | 183 | top bench `workload` in `release_1_1`, af9846f |
| tile setup slack, routed, SS, 5% OCV, 28 ps | at least 0 | +26.8 ps (func), +2,280 ps (shift) | `release_1_1`, af9846f (repeats `tile_route_2`) |
| tile hold slack, routed, SS and FF | at least 0 | +3.2 ps (FF), +14.4 ps (SS) | `release_1_1`, af9846f |
| tile cells (synthesis) | at most 56,000, planned 42,000 | 42,299 | `release_1_1`, af9846f |
| tile outline | at most 11,150 um2 | 105.57 x 105.57 um (11,145 um2) | `release_1_1`, af9846f |
| tile utilization | 58% | 61.8% (cells and taps over the core) | `release_1_1`, af9846f |
| tile static IR drop | at most 1% | 0.40% (2.8 mV) | `release_1_1`, af9846f |
| tile power (workload run, TT) | none | 17.6 mW | `release_1_1`, af9846f |
| tile DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | `release_1_1`, af9846f |
| tile clock skew at the registers | none | 30.3 ps (signoff) | `release_1_1`, af9846f |
| tile port registers within 26.4 um of the south edge | every one | 213 of 213 | `check-final-tile` in `release_1_1`, af9846f |
| SLVT share | at most 35% | 0.1% in the tile, 0.4% of the top's own cells, 0.2% in the block | `check-final` in `release_1_1`, af9846f |
| top setup and hold, routed | at least 0 | +13.4 ps (SS setup), +12.9 ps (SS hold), +11.4 ps (TT hold), +2.5 ps (FF hold) | `release_1_1`, af9846f |
| top port skew | at most 47.15 ps | **47.6 ps** (`u_settings.commit_last_q`, SS); 36.2 ps after the Vt stage's trim | `release_1_1`, af9846f; `top_route_8`, 5210a2a |
| top outline | at most 153,600 um2 | 460.24 x 333.72 um (153,592 um2) | `release_1_1`, af9846f |
| top utilization (cells, tiles and SRAMs over the core less the keep-out) | 54% | 55.1% | `check-final-top` in `release_1_1`, af9846f |
| top clock groups against the tiles' register arrival (own report) | within 30 ps, skew at most 100 ps | -23.6 to +20.2 ps, **skew 109.4 ps** at SS; FF not run | `clock-report` in `release_1_1`, af9846f |
| accumulator loops, flat timing of both routed levels | single cycle, positive slack, no exception | +43.1 ps setup (SS), +83.9 ps hold (SS), +38.8 ps hold (FF), no exception | `flat-accumulators` in `release_1_1`, af9846f |
| flat timing of both routed levels | at least 0 | +2.9 ps setup (SS), +18.4 ps hold (SS), +2.5 ps hold (FF) | `flat-timing` in `release_1_1`, af9846f |
| top static IR drop | at most 2% | 1.36% (VDD), 1.54% (VSS) | `release_1_1`, af9846f |
| top DRC | clean | clean on the 320 windows of the deck's draw | `release_1_1`, af9846f |
| top routing and LVS | clean | **3 router markers, 1 short** (VSS to `net9143`) at the keep-out's north-east corner | `release_1_1`, af9846f |
| block power (workload run, TT) | none | 236.0 mW | `release_1_1`, af9846f |
| CI run time | about 20 minutes | 765 s; 1,395 s on 6 cores; 2,037 s on 4 cores (longest lane, top mutants) | the landing CI of 48e430f; clean clones of af9846f (`CI_CORES=6`) and 5210a2a (`CI_CORES=4`) with an empty HOME, both 8 of 8 passed |
| line and branch coverage | at least 90% | tile 100% and 100%, top 99.9% and 99.8% | `signoff run` of each level in `release_1_1`, af9846f |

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
port registers and flat timing). It took 3 h 36 min at `-j2` for release 1.1.

Other targets: `make place cts route final abstract` (tile stages),
`make place-top cts-top route-top final-top`, `make checks`,
`make scan-flush-faults check-final-faults four-state-final-faults
clock-report-fault flat-accumulators-fault` (each own check on a bad input),
`make picture picture-top picture-units`, and `make handoff`, which writes the
hand-off views of both routed levels (GDS, LEF, netlists with and without
supply pins, SPEF at SS and FF, the signed-off SDC, Liberty at SS and FF) with
a list of the files and their commit into `build/handoff`.

## Open items

The mutant score, the level check and the clock report stand in
`signoff/pending` with their figures and causes; the top's routing, LVS and
port skew misses of release 1.1 are failures, not pending items. In short:

| item | state |
|---|---|
| tile control-logic mutants | 13 of 20 caught (65%) against 70%; the seven survivors change no output under random traffic within the feeder and result protocols, and a larger patience does not decide them (`tb/README.rst`, Limits) |
| levels | the top stays open while the tile's run is open |
| top routing and LVS | at release 1.1 the ECO stage's route left 3 markers at the keep-out's north-east corner, one of them a short to VSS (`runs/release_1_1.rst`); `top_route_6v`, built stage by stage from the same flow, had none |
| top port skew | 47.6 ps against 47.15 ps at release 1.1 (`u_settings.commit_last_q`); 36.2 ps with the Vt stage's trim of 5210a2a on the same database (`top_route_8`), not yet rebuilt from a clean checkout |
| top clock report | the routed core_clk registers spread over 109.4 ps at SS against 100 ps at release 1.1 (108.8 ps and -30.6 ps at FF in `top_route_6v`); the late end is the registers behind `g_feeder[6]`'s pass gate, and a wider alignment that reached them at the tree stage routed worse (`top_route_7`) |
