# Hallein-VBS volume-backscatter suppressor

Hallein-VBS is the fog-decay fit and CFAR re-detection engine of a 256-channel
scanning automotive lidar receiver. It takes 1,024-bin histograms on a 128-bit
AXI4-Stream, fits `F + A exp(-k i)` to the first 128 bins by four Gauss-Newton
iterations, subtracts the fitted fog, re-detects targets with a cell-averaging
CFAR and sends one 64-bit result record per histogram. It is built for ASAP7 at
1.06 GHz as eight hardened `vbs_tile` partitions and a `vbs_top` with sixteen
64x256 SRAMs.

![vbs_top, routed, cells coloured by unit](runs/vbs_top_small.png)

The design is **not signed off**.

- `vbs_tile` was signed off again in release 1.11 (`runs/release_1_11.rst`)
  on the current limits and constraints: OPEN on its control-logic mutant
  score alone, 13 of 20 caught against 70%. The seven survivors change no
  output under any input that the feeder and result protocols allow
  (`tb/README.rst`, Limits), so the tile's run and, through the level
  check, the top's stay open. The size check passes at the planned cells
  (41,470 against 42,000), and the `shift` mode times `scan_en` as a
  clocked input (+1,019.5 ps at SS).
- `vbs_top` of release 1.12 (`runs/release_1_12.rst`) is OPEN on the
  level check alone: 27 groups pass, routing (no marker), LVS, DRC (320
  windows), electrical (no pin over the slew limit, worst 289.0 ps at
  SS), slack (setup +23.6 ps at SS, hold +16.4 ps at SS and +7.0 ps at
  FF), clocks, IR (1.54%), power (235.7 mW), bench, coverage and mutants
  among them. Release 1.12 adds end-of-line keep-out obstructions on M3 to
  the ECO's route and a slew remedy on the final wires to the hold ECO
  stage (85add9e); release 1.11 had failed on 3 routing markers on M3 and
  4 pin slews up to 330.3 ps. The top was built again from its ECO route
  in release 1.11's clone, the tile and the top's earlier stages kept; a
  clean build of 823b8cb repeated that tile byte for byte and the top's
  stages through the global route, and was in the top's detailed route
  when this record was written.
- Flat timing of both routed levels of release 1.12 passes: setup
  +23.6 ps and hold +16.4 ps at SS, hold +5.0 ps at FF. Its own clock
  report, scan flush, four-state, utilization, channel, SLVT and
  port-register checks and flat accumulator loops pass.

Each release has a record in `runs/` with what it changed and the runs
that showed it, and `runs/README.rst` tables every run. Releases 1.0,
1.1, 1.2, 1.3 and 1.5 were built from commits 9cb993b, af9846f, be97a93,
fa815c3 and bff0c3f.

The RTL is frozen at commit ee9455a (the RTL last changed in 1a093aa). One
change has been made since: `vbs_top` links the tile scan chains to
`scan_in[15:0]` and `scan_out[15:0]` in its RTL, because the sign-off
equivalence and RTL checks found 32 tile `scan_in` pins connected only after
synthesis.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| tile cycles per histogram (sustained workload) | at most 1,600 | 1,398 (tile bench), 1,514 (top bench) | `signoff run` of each level in `release_1_5`, bff0c3f |
| block cycles per histogram | at most 230 | 183 | top bench `workload` in `release_1_5`, bff0c3f |
| tile setup slack, routed, SS, 5% OCV, 28 ps | at least 0 | +26.8 ps (func), +1,019.5 ps (shift, from `scan_en`) | `release_1_11`, 3c53353 |
| tile hold slack, routed, SS and FF | at least 0 | +3.2 ps (FF), +14.4 ps (SS) | `release_1_5`, bff0c3f |
| tile cells | about 28,000 (requirements); the sign-off size check allows 42,000 in the synthesized netlist, buffers and ties aside | 41,470 synthesized, buffers and ties aside (42,299 in all); 46,514 placed | `release_1_11`, 3c53353 |
| block cells placed | about 236,000 (requirements) | 394,469 logic cells, fill and taps aside: 8 tiles of 46,514 and the top's own 22,357; the top's synthesized logic 12,692 cells, buffers and ties aside, against its 12,000 planned (sign-off bar 18,000) | `check-final` and `signoff run` in `release_1_12`, 85add9e |
| tile outline | at most 11,150 um2 | 105.57 x 105.57 um (11,145 um2) | `release_1_5`, bff0c3f |
| tile utilization | 58% | 61.8% (cells and taps over the core) | `release_1_5`, bff0c3f |
| tile static IR drop | at most 1% | 0.40% (2.8 mV) | `release_1_5`, bff0c3f |
| tile power (workload run, TT) | none | 17.6 mW | `release_1_5`, bff0c3f |
| tile DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | `release_1_5`, bff0c3f |
| tile clock skew at the registers | none | 30.3 ps (signoff) | `release_1_5`, bff0c3f |
| tile port registers within 26.4 um of the south edge | every one | 213 of 213 | `check-final-tile` in `release_1_5`, bff0c3f |
| SLVT share | at most 35% | 0.1% in the tile (63 of 46,514), 0.1% of the top's own cells (19 of 22,357), 0.1% in the block (523 of 394,469) | `check-final` in `release_1_12`, 85add9e |
| top setup and hold, routed | at least 0 | +23.6 ps (SS setup, `s_axis_tlast` to `u_ingest.done_q[15]`), +16.4 ps (SS hold), +13.6 ps (TT hold), +7.0 ps (FF hold), each hold from `s_axis_tdata[7]` to `u_ingest.data_south_q[135]`; `scan_en` +2,250.7 ps at SS against its 5,000 ps shift bound | `release_1_12`, 85add9e |
| top port skew | at most 47.15 ps | 32.6 ps (`core_clk`, SS; 0 of 551 port registers over) and 10.3 ps (`cfg_clk`); port registers within +28.8 ps (`core_clk`) and +12.8 ps (`cfg_clk`) of their mean in the Vt stage | `release_1_12`, 85add9e |
| top clock slew | at most 60 ps | 35.1 ps (TT) | `release_1_12`, 85add9e |
| top slew | at most 320 ps | 0 pins over; worst `hold13680/Y` 289.0 ps at SS | `release_1_12`, 85add9e |
| top port registers near their pins | every one | every one: `s_axil` registers within 171.3 um of the south edge (bound 175.3 um), `s_axis` within 187.8 um of the north edge (bound 222.0 um), `m_axis` within 100.8 um of the east edge (bound 115.1 um) | `check-final-top` in `release_1_12`, 85add9e |
| top outline | at most 153,600 um2 | 460.24 x 333.72 um (153,592 um2) | `release_1_5`, bff0c3f |
| top utilization (cells, tiles and SRAMs over the core less the keep-out) | 54% | 55.0% | `check-final-top` in `release_1_12`, 85add9e |
| top clock groups against the tiles' register arrival (own report) | within 30 ps, skew at most 100 ps | at SS `core_clk` registers +10.1 ps (spread 63.6 ps), `cfg_clk` registers -0.3 ps, SRAM clock pins -0.8 ps; at FF -5.2, -16.4 and -0.4 ps | `clock-report` in `release_1_12`, 85add9e |
| accumulator loops, flat timing of both routed levels | single cycle, positive slack, no exception | +43.1 ps setup (SS), +83.9 ps hold (SS), +38.8 ps hold (FF), no exception | `flat-accumulators` in `release_1_12`, 85add9e |
| flat timing of both routed levels | at least 0 | +23.6 ps setup (SS), +16.4 ps hold (SS), +5.0 ps hold (FF), port budgets from the top's own reference registers | `flat-timing` in `release_1_12`, 85add9e |
| top static IR drop | at most 2% | 1.54% (VSS; 1.36% on VDD) | `release_1_12`, 85add9e |
| top DRC | clean | clean on the 320 windows run | `release_1_12`, 85add9e |
| top routing and LVS | clean | clean: 0 routing violations, 0 shorts, 0 opens | `release_1_12`, 85add9e |
| block power (workload run, TT) | none | 235.7 mW | `release_1_12`, 85add9e |
| CI run time | about 20 minutes | 682 s (11 min 22 s; longest lane, top mutants) at 14 cores; 1,285 s (21 min 25 s) at 10 cores beside a hand-off run, and 1,530 s (25 min 30 s) at 6 cores beside release runs | clean clones of 693800f (`CI_CORES=14`), 0902b07 (`CI_CORES=10`) and 13834ed (`CI_CORES=6`) with an empty HOME, 8 of 8 passed in each |
| line and branch coverage | at least 90% | tile 100% and 100%, top 99.9% and 99.8% | `signoff run` of each level in `release_1_5`, bff0c3f |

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
port registers and flat accumulator loops), and after the top's sign-off the
flat timing of both levels, whose port budgets count from the reference
registers that the top's sign-off resolved at each corner (`flat-checks`). It took 3 h 42 min at `-j2` for release 1.5, beside trial runs.

Other targets: `make place cts route final abstract` (tile stages),
`make place-top cts-top route-top final-top`, `make checks`,
`make scan-flush-faults check-final-faults four-state-final-faults
clock-report-fault flat-accumulators-fault flat-timing-reference-fault
handoff-sdc-fault` (each own check on a bad input),
`make picture picture-top picture-units`, and `make handoff`, which writes the
hand-off views of both routed levels (GDS, LEF, netlists with and without
supply pins, SPEF at SS and FF, Liberty at SS and FF, and the constraints of
each mode at SS, TT and FF as sign-off resolves them, read back in OpenSTA
alone) with a list of the files and their commit into `build/handoff`.

## Open items

The mutant score and the level check stand in `signoff/pending` with their
figures and causes; they are the only open items of both levels' sign-off
runs at release 1.12. Flat timing counts the port budgets from
the top's own reference registers: where it fails, it shows the top's own
misses. In short:

| item | state |
|---|---|
| tile control-logic mutants | 13 of 20 caught (65%) against 70%; the seven survivors change no output under random traffic within the feeder and result protocols, and a larger patience does not decide them (`tb/README.rst`, Limits) |
| levels | the top stays open while the tile's run is open |
| top routing and LVS | clean at release 1.12: its ECO route, with keep-out obstructions on M3, M4 and M5, routed in 4 rounds and its last check kept no marker between a routed and a held net (release 1.11: 3 markers on M3, where the obstructions did not reach) |
| top DRC | clean at release 1.12 on the 320 windows run |
| top slew | no pin over 320 ps at release 1.12 (worst 289.0 ps at SS); the hold ECO stage buffered two repeater nets at 330.2 and 323.4 ps on the final wires. Its remedy only buffers far loads or upsizes a near load's buffer or inverter; a slow pin that neither serves is reported and left |
| hold ECO stage | routes its own nets with every other net held as special wires and checks the result with every net regular; at release 1.12 no hold endpoint was under its margin and it routed the two slew buffers' 4 nets with no marker; at release 1.10 its check found 2 corner-spacing markers against held nets, which it reports and does not repair |
| `scan_en` distribution | in the tile and at the top its net is a chain of buffers that repair built, not a tree: 1,362 ps from the tile's pin to its last SE pin at SS, and 1,352 ps from the top's pin to `u_tile_4` (estimate before the tree stage's repair, release 1.11). The tile times it as a clocked input (+1,019.5 ps at SS); at the top a clocked bound of half the shift period would miss by about 300 ps, so the top bounds it to one shift period from its pin with the clocks stopped, as the integration notes' Scan section asks of the tester |
| scan hops between clock branches | done by chain order: 20 shift paths between two clock gates on the top's chains (release 1.10); the tiles' chains and the links between tiles are as before |
