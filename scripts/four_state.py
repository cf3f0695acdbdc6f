#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

import asap7_cells

ROOT = Path(__file__).resolve().parents[1]

# non-fatal Icarus messages that repeat for every part-select in an always_comb
# and every conditional clock path in the kit models
NOISE = re.compile(r"constant selects in always_\* processes|ifnone with an edge-sensitive path")


def fail(message):
    print(f"four_state: FAIL {message}")
    sys.exit(1)


# each edit names the netlist (tile or top), a regular expression, its replacement
# and the exact number of matches, so that an edit which no longer applies stops the run
def edit_netlists(netlists, case, out):
    try:
        edits = json.loads(case.read_text())["edits"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"case file {case}: {error}")
    edited = dict(netlists)
    for edit in edits:
        level = edit.get("netlist")
        if level not in edited:
            fail(f"case file {case}: no {level} netlist in this run")
        text, count = re.subn(edit["pattern"], edit["replacement"], edited[level].read_text())
        if count != edit["count"]:
            fail(f"case file {case}: {edit['pattern']!r} matches {count} times in the {level} netlist, "
                 f"not {edit['count']}")
        target = out / f"{level}_edited.v"
        target.write_text(text)
        edited[level] = target
    return edited


def main():
    parser = argparse.ArgumentParser(description="four-state reset check in Icarus")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--netlist", help="netlist of the level in place of its RTL")
    parser.add_argument("--tile-netlist", help="tile netlist linked under the top's netlist")
    parser.add_argument("--edit", help="case file of netlist edits, applied to copies in the build folder")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--out", help="build folder, default build/checks/four_state/LEVEL_SOURCE")
    parser.add_argument("--timeout", type=float, default=600)
    args = parser.parse_args()

    design = json.loads((ROOT / f"designs/vbs_{args.level}.json").read_text())
    bench = ROOT / f"tb/four_state/vbs_{args.level}_four_state_tb.sv"
    source = ("netlist_edited" if args.edit else "netlist") if args.netlist else "rtl"
    out = Path(args.out).resolve() if args.out else ROOT / f"build/checks/four_state/{args.level}_{source}"
    out.mkdir(parents=True, exist_ok=True)

    # sources
    replacements = dict(item.split("=", 1) for item in args.replace)
    if args.netlist:
        netlists = {args.level: Path(args.netlist)}
        if args.level == "top":
            if not args.tile_netlist:
                fail("the top's netlist needs the tile netlist (--tile-netlist)")
            netlists["tile"] = Path(args.tile_netlist)
        for netlist in netlists.values():
            if not netlist.is_file():
                fail(f"{netlist} not found")
        if args.edit:
            netlists = edit_netlists(netlists, Path(args.edit), out)
        text = "".join(netlist.read_text() for netlist in netlists.values())
        cells = out / "cells.v"
        try:
            asap7_cells.write_models(asap7_cells.flavours(text), cells)
        except RuntimeError as error:
            fail(str(error))
        files = list(netlists.values()) + [cells]
        if args.level == "tile":
            files.insert(0, ROOT / "rtl/vbs_pkg.sv")
        else:
            files.append(ROOT / "tb/models/fakeram7_64x256.sv")
    else:
        if args.tile_netlist or args.edit:
            fail("--tile-netlist and --edit go with --netlist")
        files = [ROOT / replacements.pop(name, name) for name in design["files"]]
        files.append(ROOT / "tb/models/ICGx1_ASAP7_75t_L.sv")
        if "fakeram7_64x256" in design["macros"]:
            files.append(ROOT / "tb/models/fakeram7_64x256.sv")
    if replacements:
        fail(f"not a design file: {', '.join(replacements)}")
    files.append(bench)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")

    # compile
    started = time.monotonic()
    image = out / "sim.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", bench.stem] + [str(path) for path in files]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"iverilog: {error}")
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.is_file():
        for line in (compiled.stdout + compiled.stderr).splitlines():
            if not NOISE.search(line):
                print(line)
        fail(f"iverilog stopped (exit {compiled.returncode}), see {out / 'compile.log'}")

    # run
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                             timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"vvp: {error}")
    log = run.stdout + run.stderr
    (out / "sim.log").write_text(log)
    seconds = time.monotonic() - started

    lines = [line for line in log.splitlines() if line.startswith("FOUR_STATE")]
    for line in lines:
        if line.startswith("FOUR_STATE X"):
            print(line)
    summary = next((line for line in lines if line.startswith("FOUR_STATE samples")), None)
    passed = run.returncode == 0 and summary is not None and lines and lines[-1] == "FOUR_STATE PASS"
    figure = summary.split(maxsplit=1)[1] if summary else "no summary"

    # an edited netlist is a test of the check: it must end on unknown outputs, not on a crash
    if args.edit:
        unknown = re.fullmatch(r"FOUR_STATE samples (\d+) unknown (\d+)", summary or "")
        seen = run.returncode == 0 and not passed and unknown is not None and int(unknown.group(2)) > 0
        print(f"four_state: {'FAIL' if not passed else 'PASS'} {args.level} {source}, {figure}, {seconds:.1f} s")
        print(f"four_state: edit {args.edit} {'seen' if seen else 'missed'}")
        sys.exit(0 if seen else 1)
    if not passed:
        fail(f"{args.level} {source}: no clean pass ({figure}, exit {run.returncode}), see {out / 'sim.log'}")
    print(f"four_state: PASS {args.level} {source}, {figure}, {seconds:.1f} s")


if __name__ == "__main__":
    main()
