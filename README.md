# Hallein-VBS volume-backscatter suppressor

Hallein-VBS is the fog-decay fit and CFAR re-detection engine of a 256-channel
scanning automotive lidar receiver. It takes 1,024-bin histograms on a 128-bit
AXI4-Stream, fits `F + A exp(-k i)` to the first 128 bins by four Gauss-Newton
iterations, subtracts the fitted fog, re-detects targets with a cell-averaging
CFAR and sends one 64-bit result record per histogram. It is built for ASAP7 at
1.06 GHz as eight hardened `vbs_tile` partitions and a `vbs_top` with sixteen
64x256 SRAMs.

![vbs_top, routed, cells coloured by unit](runs/vbs_top_small.png)

The design is **not signed off**. At release 1.2 (commit be97a93, tag
`v1.2`, `runs/release_1_2.rst`), built from a clean checkout by `make
signoff` (started a second time in the same clone after a stop in the top's
detailed route), the open items are:

- `vbs_tile` is OPEN on its control-logic mutant score alone: 13 of 20
  caught against 70%. The seven survivors change no output under any
  input that the feeder and result protocols allow (`tb/README.rst`,
  Limits), so the tile's run and, through the level check, the top's stay
  open.
- `vbs_top` FAILs on routing, LVS and DRC at one spot in tile 1's pair
  channel (x 205.6 to 206.0 um, y 200 to 206 um): the ECO stage's detailed
  route left 9 markers there, 3 of them shorts, among the densest
  standard cells of the top (56% of the channel).
- `vbs_top` FAILs on hold by 0.7 ps at SS (`s_axis_tdata[78]` to
  `u_ingest.low_q[78]`), on the clock slew at TT (71.5 ps against 60 ps at
  `u_regs.address_held_q`) and on the slew of two pins (359 and 321 ps
  against 320 ps).
- The own port-register check fails at the top: global placement moved
  part of the register file 109 to 196 um up from the south edge, away
  from its AXI4-Lite pins, and flat timing misses hold by 1.3 ps at one
  endpoint at SS.

The TSV keep-out's corner, which failed routing at release 1.1, is clean
since the floorplan gives the keep-out a placement border and a routing
obstruction on the track grid (`runs/top_route_9.rst`), and the top's global
route ends without overflow. Port skew passes at 39.7 ps (47.15 ps), and the
own clock report passes at both corners (core_clk registers spread over
71.1 ps at SS against 100 ps). Every other group of both levels passes, with
the top's setup at +34.1 ps (SS), as do the scan flush, the four-state
check, utilization, channels, SLVT share and every accumulator loop in flat
timing.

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
| tile cycles per histogram (sustained workload) | at most 1,600 | 1,398 (tile bench), 1,514 (top bench) | `signoff run` of each level in `release_1_2`, be97a93 |
| block cycles per histogram | at most 230 | 183 | top bench `workload` in `release_1_2`, be97a93 |
| tile setup slack, routed, SS, 5% OCV, 28 ps | at least 0 | +26.8 ps (func), +2,280 ps (shift) | `release_1_2`, be97a93 (repeats `tile_route_2`) |
| tile hold slack, routed, SS and FF | at least 0 | +3.2 ps (FF), +14.4 ps (SS) | `release_1_2`, be97a93 |
| tile cells (synthesis) | at most 56,000, planned 42,000 | 42,299 | `release_1_2`, be97a93 |
| tile outline | at most 11,150 um2 | 105.57 x 105.57 um (11,145 um2) | `release_1_2`, be97a93 |
| tile utilization | 58% | 61.8% (cells and taps over the core) | `release_1_2`, be97a93 |
| tile static IR drop | at most 1% | 0.40% (2.8 mV) | `release_1_2`, be97a93 |
| tile power (workload run, TT) | none | 17.6 mW | `release_1_2`, be97a93 |
| tile DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | `release_1_2`, be97a93 |
| tile clock skew at the registers | none | 30.3 ps (signoff) | `release_1_2`, be97a93 |
| tile port registers within 26.4 um of the south edge | every one | 213 of 213 | `check-final-tile` in `release_1_2`, be97a93 |
| SLVT share | at most 35% | 0.1% in the tile, 0.1% of the top's own cells, 0.1% in the block | `check-final` in `release_1_2`, be97a93 |
| top setup and hold, routed | at least 0 | +34.1 ps (SS setup), **-0.7 ps (SS hold, `s_axis_tdata[78]`)**, +4.6 ps (TT hold), +2.6 ps (FF hold) | `release_1_2`, be97a93 |
| top port skew | at most 47.15 ps | 39.7 ps (`u_ingest.channel_q[1]`, SS) | `release_1_2`, be97a93 |
| top clock slew | at most 60 ps | **71.5 ps at TT** (`u_regs.address_held_q`, 8 pins) | `release_1_2`, be97a93 |
| top slew | at most 320 ps | **359 ps** (`place9906/A`, SS) and 321 ps, 2 pins | `release_1_2`, be97a93 |
| top port registers near their pins | every one | **39 paths** from `s_axil_araddr` to `u_regs.rdata_q` up to 195.9 um from the south edge | `check-final-top` in `release_1_2`, be97a93 |
| top outline | at most 153,600 um2 | 460.24 x 333.72 um (153,592 um2) | `release_1_2`, be97a93 |
| top utilization (cells, tiles and SRAMs over the core less the keep-out) | 54% | 55.0% | `check-final-top` in `release_1_2`, be97a93 |
| top clock groups against the tiles' register arrival (own report) | within 30 ps, skew at most 100 ps | -28.5 to +20.8 ps, skew 71.1 ps at SS; -24.9 to +4.3 ps, skew 57.8 ps at FF | `clock-report` in `release_1_2`, be97a93 |
| accumulator loops, flat timing of both routed levels | single cycle, positive slack, no exception | +43.1 ps setup (SS), +83.9 ps hold (SS), +38.8 ps hold (FF), no exception | `flat-accumulators` in `release_1_2`, be97a93 |
| flat timing of both routed levels | at least 0 | +32.2 ps setup (SS), **-1.3 ps hold (SS, one endpoint)**; FF not run | `flat-timing` in `release_1_2`, be97a93 |
| top static IR drop | at most 2% | 1.36% (VDD), 1.54% (VSS) | `release_1_2`, be97a93 |
| top DRC | clean | **2 of M4.S.1** at (205.81, 205.99) um on the 320 windows of the deck's draw | `release_1_2`, be97a93 |
| top routing and LVS | clean | **9 router markers, 2 LVS shorts** in tile 1's pair channel | `release_1_2`, be97a93 |
| block power (workload run, TT) | none | 236.0 mW | `release_1_2`, be97a93 |
| CI run time | about 20 minutes | 762 s; 1,413 s on 6 cores beside a layout run (longest lane, top mutants) | the landing CI of d369a07; a clean clone of be97a93 (`CI_CORES=6`) with an empty HOME, 8 of 8 passed |
| line and branch coverage | at least 90% | tile 100% and 100%, top 99.9% and 99.8% | `signoff run` of each level in `release_1_2`, be97a93 |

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

The mutant score, the level check, the top's port-register check and flat
timing stand in `signoff/pending` with their figures and causes; the top's
routing, LVS, DRC, hold and slew misses of release 1.2 are failures, not
pending items. In short:

| item | state |
|---|---|
| tile control-logic mutants | 13 of 20 caught (65%) against 70%; the seven survivors change no output under random traffic within the feeder and result protocols, and a larger patience does not decide them (`tb/README.rst`, Limits) |
| levels | the top stays open while the tile's run is open |
| top routing, LVS and DRC | at release 1.2 the ECO stage's route left 9 markers in tile 1's pair channel, the densest placement of the top (56% of the channel in cells, 12% to 26% in the others); release 1.1's markers at the keep-out's corner are gone; on release 1.2's ECO database the same route with 30 iterations in place of 10 ended with no marker at its fifteenth (`top_eco_10`), and the flow now allows 30 (`runs/release_1_2.rst`) |
| register file placement | global placement moved 32 of `u_regs.rdata_q` and `u_regs.address_held_q` 109 to 196 um up from the south edge: the own port-register check fails, and the clock slew at TT is 71.5 ps against 60 ps at `address_held_q`; a placement step that moved it into the lower SRAM row's gap above its pins passed the check after placement but missed setup by 18.9 ps at global route, and was removed (`top_place_11`) |
| top hold and slew | hold -0.7 ps at SS (`s_axis_tdata[78]` to `u_ingest.low_q[78]`), flat timing -1.3 ps at one endpoint; slew 359 ps on a repeater at the keep-out border's north edge |
