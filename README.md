# Hallein-VBS volume-backscatter suppressor

Hallein-VBS is the fog-decay fit and CFAR re-detection engine of a 256-channel
scanning automotive lidar receiver. It takes 1,024-bin histograms on a 128-bit
AXI4-Stream, fits `F + A exp(-k i)` to the first 128 bins by four Gauss-Newton
iterations, subtracts the fitted fog, re-detects targets with a cell-averaging
CFAR and sends one 64-bit result record per histogram. It is built for ASAP7 at
1.06 GHz as eight hardened `vbs_tile` partitions and a `vbs_top` with sixteen
64x256 SRAMs.

![vbs_top, routed, cells coloured by unit](runs/vbs_top_small.png)

The design is **not signed off**. At release 1.3 (commit fa815c3, tag
`v1.3`, `runs/release_1_3.rst`), built from a clean checkout by `make
signoff`, the open items are:

- `vbs_tile` is OPEN on its control-logic mutant score alone: 13 of 20
  caught against 70%. The seven survivors change no output under any
  input that the feeder and result protocols allow (`tb/README.rst`,
  Limits), so the tile's run and, through the level check, the top's stay
  open.
- `vbs_top` FAILs on one group, `electrical`: five pins over the 320 ps
  slew limit at SS (409.5 ps at worst), loads of long repeater nets: three
  routed around the TSV keep-out (255 to 262 um of wire for 140 um between
  their pins) and two of 134 and 156 um over the lower SRAM row.
- Flat timing of both levels misses hold at SS by 2.5 ps at two paths from
  `s_axis_tdata`, whose budget counts from a register clocked 10.2 ps
  earlier in the flat view than in the top's own run.

Routing, LVS and DRC of the top are clean, its setup (+18.6 ps at SS) and
hold (+5.4 ps at FF, +7.7 ps at SS) pass, port skew is 42.3 ps (47.15 ps)
and the clock slew 34.8 ps (60 ps). The own clock report, scan flush,
four-state check, utilization, channels, SLVT share, port registers and
every accumulator loop in flat timing pass. After this release the ECO
stage splits detoured nets with a buffer and repairs the data inputs' hold
with 15 ps more margin (`runs/top_eco_13.rst`); that flow is not yet built
from a clean checkout.

Release 1.2 is commit be97a93 (tag `v1.2`, `runs/release_1_2.rst`). There
the top FAILed on routing, LVS and DRC in tile 1's pair channel, on hold
by 0.7 ps, the clock slew and two pin slews, and the register file had
drifted away from its pins.

Release 1.1 is commit af9846f (tag `v1.1`, `runs/release_1_1.rst`). There
the top FAILed on routing and LVS at the keep-out's north-east corner and
on port skew by 0.5 ps, and the own clock report failed at 109.4 ps.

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
| tile cycles per histogram (sustained workload) | at most 1,600 | 1,398 (tile bench), 1,514 (top bench) | `signoff run` of each level in `release_1_3`, fa815c3 |
| block cycles per histogram | at most 230 | 183 | top bench `workload` in `release_1_3`, fa815c3 |
| tile setup slack, routed, SS, 5% OCV, 28 ps | at least 0 | +26.8 ps (func), +2,280 ps (shift) | `release_1_3`, fa815c3 (repeats `tile_route_2`) |
| tile hold slack, routed, SS and FF | at least 0 | +3.2 ps (FF), +14.4 ps (SS) | `release_1_3`, fa815c3 |
| tile cells (synthesis) | at most 56,000, planned 42,000 | 42,299 | `release_1_3`, fa815c3 |
| tile outline | at most 11,150 um2 | 105.57 x 105.57 um (11,145 um2) | `release_1_3`, fa815c3 |
| tile utilization | 58% | 61.8% (cells and taps over the core) | `release_1_3`, fa815c3 |
| tile static IR drop | at most 1% | 0.40% (2.8 mV) | `release_1_3`, fa815c3 |
| tile power (workload run, TT) | none | 17.6 mW | `release_1_3`, fa815c3 |
| tile DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | `release_1_3`, fa815c3 |
| tile clock skew at the registers | none | 30.3 ps (signoff) | `release_1_3`, fa815c3 |
| tile port registers within 26.4 um of the south edge | every one | 213 of 213 | `check-final-tile` in `release_1_3`, fa815c3 |
| SLVT share | at most 35% | 0.1% in the tile, 0.1% of the top's own cells, 0.1% in the block | `check-final` in `release_1_3`, fa815c3 |
| top setup and hold, routed | at least 0 | +18.6 ps (SS setup, `s_axis_tlast` to `u_ingest.done_q[7]`), +7.7 ps (SS hold), +13.8 ps (TT hold), +5.4 ps (FF hold) | `release_1_3`, fa815c3 |
| top port skew | at most 47.15 ps | 42.3 ps (`u_ingest.channel_q[1]`, SS) | `release_1_3`, fa815c3 |
| top clock slew | at most 60 ps | 34.8 ps at TT | `release_1_3`, fa815c3 |
| top slew | at most 320 ps | **409.5 ps** (`place8993/A`, SS), 5 pins at SS, 3 at FF, on nets around the TSV keep-out | `release_1_3`, fa815c3 |
| top port registers near their pins | every one | every one: `s_axil` registers within 171.3 um of the south edge (bound 175.3 um) | `check-final-top` in `release_1_3`, fa815c3 |
| top outline | at most 153,600 um2 | 460.24 x 333.72 um (153,592 um2) | `release_1_3`, fa815c3 |
| top utilization (cells, tiles and SRAMs over the core less the keep-out) | 54% | 55.0% | `check-final-top` in `release_1_3`, fa815c3 |
| top clock groups against the tiles' register arrival (own report) | within 30 ps, skew at most 100 ps | -12.5 to +25.9 ps, skew 81.1 ps at SS; -14.4 to +11.0 ps, skew 68.1 ps at FF | `clock-report` in `release_1_3`, fa815c3 |
| accumulator loops, flat timing of both routed levels | single cycle, positive slack, no exception | +43.1 ps setup (SS), +83.9 ps hold (SS), +38.8 ps hold (FF), no exception | `flat-accumulators` in `release_1_3`, fa815c3 |
| flat timing of both routed levels | at least 0 | +29.4 ps setup (SS), **-2.5 ps hold (SS, 2 endpoints from `s_axis_tdata`)**, +5.0 ps hold (FF) | `flat-timing` in `release_1_3`, fa815c3 (FF by `make -k flat-timing` in the same clone) |
| top static IR drop | at most 2% | 1.36% (VDD), 1.54% (VSS) | `release_1_3`, fa815c3 |
| top DRC | clean | clean on the 320 windows of the deck's draw | `release_1_3`, fa815c3 |
| top routing and LVS | clean | clean | `release_1_3`, fa815c3 |
| block power (workload run, TT) | none | 235.9 mW | `release_1_3`, fa815c3 |
| CI run time | about 20 minutes | 732 s; 1,883 s on 4 cores beside a release run (longest lane, top mutants) | the landing CI of 6e0f626; a clean clone of dd0ac56 (`CI_CORES=4`) with an empty HOME, 8 of 8 passed |
| line and branch coverage | at least 90% | tile 100% and 100%, top 99.9% and 99.8% | `signoff run` of each level in `release_1_3`, fa815c3 |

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
port registers and flat timing). It took 3 h 26 min at `-j2` for release 1.3.

Other targets: `make place cts route final abstract` (tile stages),
`make place-top cts-top route-top final-top`, `make checks`,
`make scan-flush-faults check-final-faults four-state-final-faults
clock-report-fault flat-accumulators-fault` (each own check on a bad input),
`make picture picture-top picture-units`, and `make handoff`, which writes the
hand-off views of both routed levels (GDS, LEF, netlists with and without
supply pins, SPEF at SS and FF, the signed-off SDC, Liberty at SS and FF) with
a list of the files and their commit into `build/handoff`.

## Open items

The mutant score, the level check and flat timing stand in
`signoff/pending` with their figures and causes; the top's slew miss of
release 1.3 is a failure, not a pending item. In short:

| item | state |
|---|---|
| tile control-logic mutants | 13 of 20 caught (65%) against 70%; the seven survivors change no output under random traffic within the feeder and result protocols, and a larger patience does not decide them (`tb/README.rst`, Limits) |
| levels | the top stays open while the tile's run is open |
| top slew | at release 1.3 five pins over 320 ps at SS (409.5 ps at worst), loads of repeater nets: three routed around the TSV keep-out (255 to 262 um for 140 um) and two of 134 and 156 um over the lower SRAM row, which read under the ECO's list before its route and over the limit after it, for a cause not yet found; the ECO stage now splits detoured nets with a buffer: reading its upsizing list, it cleared the two nets it split on release 1.3's routed database but left three pins, one on a net that the ECO's own repair had made (`runs/top_eco_13.rst`, flow's timer); it now reads every routed net before that repair (85 nets split there, not yet routed); not yet in a release |
| flat timing | hold -2.5 ps at SS at two paths from `s_axis_tdata` in the flat view of release 1.3, which counts the input budget from a register clocked 10.2 ps earlier than the top's own run does; the ECO stage now repairs the data inputs with 15 ps more hold margin, not yet in a release; FF passes (+5.0 ps), run after the release with `make -k`, which the own checks now use |
