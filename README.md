# Hallein-VBS volume-backscatter suppressor

Hallein-VBS is the fog-decay fit and CFAR re-detection engine of a 256-channel
scanning automotive lidar receiver. It takes 1,024-bin histograms on a 128-bit
AXI4-Stream, fits `F + A exp(-k i)` to the first 128 bins by four Gauss-Newton
iterations, subtracts the fitted fog, re-detects targets with a cell-averaging
CFAR and sends one 64-bit result record per histogram. It is built for ASAP7 at
1.06 GHz as eight hardened `vbs_tile` partitions and a `vbs_top` with sixteen
64x256 SRAMs.

![placed vbs_top](runs/vbs_top_place.png)

The design is **not signed off**. Both levels are placed at full size. Clock
tree, routing, GDS and a whole `signoff run` are not done yet.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| tile cycles per histogram (sustained workload) | at most 1,600 | 1,398 (tile bench), 1,514 (top bench) | `signoff --only bench`, build/me runs at 3bf7822 |
| block cycles per histogram | at most 230 | 183 | top bench `workload`, 3bf7822 |
| tile setup WNS after placement, SS, 5% OCV, 28 ps | at least -47 ps | +38.9 ps | `tile_place_106`, 599dfa5 |
| top setup WNS after placement, SS, 5% OCV, 28 ps | at least -47 ps | +2.6 ps (estimate: tile abstract without clock tree, SRAM typical view) | `top_place_106_r`, 6e4ce88 |
| tile cells (synthesis) | at most 56,000 | 41,999 | `tile_place_106` |
| tile utilization | 58% | 57.0% | `tile_place_106` |
| top utilization (cells, tiles and SRAMs over the core less the keep-out) | 54% | 51.7% (open) | `top_place_106_r` |
| SLVT share | at most 35% | 0% in the tile | `tile_place_106` |
| hold, routing, IR drop, DRC, LVS | every one | not run | |

Figures come from the runs recorded in `runs/`. Each run's record names its
reports.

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
four-state reset check, `signoff run --only lock,design,bench,mutants` at both
levels, the tile through global placement with its floorplan check and
`signoff run --early`, and the top's synthesis, floorplan check and
`signoff run --early` on its netlist. It closes with a line of counts.

Other targets: `make place` (tile), `make abstract` (tile views for the top),
`make place-top`, `make checks` (four-state and scan flush checks),
`make picture picture-top`.

## Open items

Misses stand in `signoff/pending` with their figures.
