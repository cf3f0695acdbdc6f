#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import asap7_cells

ROOT = Path(__file__).resolve().parents[1]
PERIOD_NS = 10
FLUSH_CYCLES = 64


class Broken(Exception):
    pass


def fail(message):
    print(f"scan_flush: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]}: {error}")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{command[0]} stopped (exit {result.returncode}), see {log}")
    return result.stdout


class Netlist:
    def __init__(self, module, pins):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.drivers = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = (None, name, index)
        for name, cell in self.cells.items():
            outputs = pins.get(cell["type"], ([], []))[1]
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin in outputs or directions.get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, cell["type"], pin)

    def pin(self, cell, name):
        return self.cells[cell]["connections"][name][0]

    def source(self, bit, through_gates=False):
        # back through buffers and inverters, counting the inverters
        inversions = 0
        while True:
            if isinstance(bit, str):
                return ("constant", bit, None), inversions
            driver = self.drivers.get(bit)
            if driver is None:
                return ("undriven", "net", None), inversions
            cell, kind, pin = driver
            if cell is None:
                port = f"{kind}[{pin}]" if len(self.ports[kind]["bits"]) > 1 else kind
                return ("port", port, None), inversions
            if kind.startswith(("BUF", "HB")):
                bit = self.pin(cell, "A")
            elif kind.startswith("INV"):
                inversions += 1
                bit = self.pin(cell, "A")
            elif through_gates and kind.startswith("ICG"):
                bit = self.pin(cell, "CLK")
            else:
                return ("cell", cell, pin), inversions

    def chain(self, index):
        flops = []
        inversions = 0
        seen = set()
        bit = self.ports["scan_out"]["bits"][index]
        while True:
            (kind, name, pin), count = self.source(bit)
            inversions += count
            if kind == "port" and name == f"scan_in[{index}]":
                break
            where = f"after {len(flops)} flops from scan_out[{index}]"
            if kind != "cell":
                raise Broken(f"chain {index}: {kind} {name} {where}")
            cell_type = self.cells[name]["type"]
            if not cell_type.startswith("SDF") or pin != "QN":
                raise Broken(f"chain {index}: {name} ({cell_type} {pin}) {where}")
            if name in seen:
                raise Broken(f"chain {index}: loops at {name}")
            seen.add(name)
            (enable_kind, enable, _), enable_inversions = self.source(self.pin(name, "SE"))
            if enable_kind != "port" or enable != "scan_en" or enable_inversions % 2:
                raise Broken(f"chain {index}: {name} has SE on {enable_kind} {enable}")
            flops.append(name)
            inversions += 1
            bit = self.pin(name, "SI")
        if not flops:
            raise Broken(f"chain {index}: no flops")
        flops.reverse()
        return flops, inversions

    def clock(self, flop):
        (kind, name, _), _ = self.source(self.pin(flop, "CLK"), through_gates=True)
        return name if kind == "port" else f"{kind} {name}"


# 0011 repeated, then a single 1 in zeros, offset by chain so that crossed chains show
def stimulus(index, cycles):
    stream = [((cycle + index) // 2) % 2 for cycle in range(FLUSH_CYCLES)]
    marker = len(stream) + 8 + 2 * index
    stream += [0] * (cycles - len(stream))
    stream[marker] = 1
    return stream, marker


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of stitched chains in Icarus")
    parser.add_argument("design", nargs="+", help="netlists (.v) or databases (.odb) of the top and its partitions")
    parser.add_argument("--top", default="vbs_tile")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--out", help="build folder, default build/checks/scan_flush/TOP")
    parser.add_argument("--timeout", type=float, default=1200)
    args = parser.parse_args()

    started = time.monotonic()
    out = Path(args.out).resolve() if args.out else ROOT / f"build/checks/scan_flush/{args.top}"
    out.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, TMPDIR="/tmp")

    # netlists, written from databases
    netlists = []
    for design in map(Path, args.design + args.model):
        if not design.is_file():
            fail(f"{design} not found")
    for design in map(Path, args.design):
        if design.suffix == ".odb":
            netlist = out / f"{design.stem}.v"
            netlist.unlink(missing_ok=True)
            script = out / f"{design.stem}_write.tcl"
            script.write_text(f"read_db {design.resolve()}\nwrite_verilog {netlist}\n")
            run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], out / f"{design.stem}_write.log",
                args.timeout)
            if not netlist.is_file():
                fail(f"openroad wrote no {netlist}")
            design = netlist
        netlists.append(design.resolve())
    models = [Path(model).resolve() for model in args.model]

    # kit cells
    cells = out / "cells.v"
    stubs = out / "stubs.v"
    text = "".join(netlist.read_text() for netlist in netlists)
    try:
        pins = asap7_cells.write_models(asap7_cells.flavours(text), cells)
    except RuntimeError as error:
        fail(str(error))
    asap7_cells.write_stubs(pins, stubs)

    # flat connectivity
    flat = out / "flat.json"
    flat.unlink(missing_ok=True)
    script = [f"read_verilog -lib {stubs}"]
    script += [f"read_verilog -sv -lib {model}" for model in models]
    script += [f"read_verilog {netlist}" for netlist in netlists]
    script += [f"hierarchy -top {args.top}", "flatten", f"write_json {flat}"]
    run(["yosys", "-q", "-p", "; ".join(script)], out / "yosys.log", args.timeout, env=env)
    try:
        module = json.loads(flat.read_text())["modules"][args.top]
        netlist = Netlist(module, pins)
        chain_count = len(netlist.ports["scan_in"]["bits"])
        if len(netlist.ports["scan_out"]["bits"]) != chain_count:
            fail("scan_in and scan_out differ in width")
    except (OSError, ValueError, KeyError) as error:
        fail(f"unreadable connectivity in {flat}: {error!r}")

    # chains
    chains = []
    broken = []
    for index in range(chain_count):
        try:
            chains.append(netlist.chain(index))
        except Broken as error:
            broken.append(str(error))
            chains.append(([], 0))
    scan_flops = {name for name, cell in netlist.cells.items() if cell["type"].startswith("SDF")}
    plain_flops = [name for name, cell in netlist.cells.items() if cell["type"].startswith("DFF")]
    on_chains = {flop for flops, _ in chains for flop in flops}
    off_chains = [] if broken else sorted(scan_flops - on_chains)
    for message in broken:
        print(f"scan_flush: {message}")
    if off_chains:
        print(f"scan_flush: {len(off_chains)} scan flops on no chain, first {off_chains[0]}")
    if plain_flops:
        print(f"scan_flush: {len(plain_flops)} flops without scan, first {plain_flops[0]}")
    if broken or off_chains or plain_flops:
        fail(f"{len(broken)} broken chains")

    clocks = [sorted({netlist.clock(flop) for flop in flops}) for flops, _ in chains]
    ports = sorted({name for names in clocks for name in names if name in netlist.ports})

    # stimulus, one column per chain with chain 0 on the right
    cycles = max(len(flops) for flops, _ in chains) + FLUSH_CYCLES + 16 + 2 * chain_count
    streams = [stimulus(index, cycles) for index in range(chain_count)]
    rows = ["".join(str(streams[index][0][cycle]) for index in reversed(range(chain_count)))
            for cycle in range(cycles)]
    (out / "stimulus.txt").write_text("\n".join(rows) + "\n")

    # testbench
    declarations = []
    connections = []
    for name, port in netlist.ports.items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {'reg' if port['direction'] == 'input' else 'wire'} {vector}{name};")
        connections.append(f"    .{name}({name})")
    inputs = [name for name, port in netlist.ports.items() if port["direction"] == "input"]
    quiet = [f"    {name} = 0;" for name in inputs if name not in ("scan_en", "scan_in")]
    rise = "".join(f" {name} = 1;" for name in ports)
    fall = "".join(f" {name} = 0;" for name in ports)
    bench = out / "scan_flush_tb.v"
    bench.write_text(f"""`timescale 1ns/1ps
module scan_flush_tb;
{chr(10).join(declarations)}
  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {args.top} dut (
{(',' + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("{out / 'stimulus.txt'}", pattern);
{chr(10).join(quiet)}
    scan_en = 1;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{PERIOD_NS / 2};{rise}
      #{PERIOD_NS / 2};{fall}
      $display("SCAN %0d %b", cycle, scan_out);
    end
    $display("SCAN END");
    $finish;
  end
endmodule
""")

    # simulation
    image = out / "flush.vvp"
    image.unlink(missing_ok=True)
    sources = [str(path) for path in [cells, *models, *netlists, bench]]
    run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_flush_tb"] + sources, out / "compile.log", args.timeout)
    log = run(["vvp", "-n", str(image)], out / "sim.log", args.timeout)
    outputs = {}
    for line in log.splitlines():
        match = re.fullmatch(r"SCAN (\d+) ([01xz]+)", line)
        if match and len(match.group(2)) == chain_count:
            outputs[int(match.group(1))] = match.group(2)[::-1]
    if "SCAN END" not in log.splitlines() or sorted(outputs) != list(range(cycles)):
        fail(f"incomplete simulation output, see {out / 'sim.log'}")

    # compare, allowing for the inversions and the chain's latency
    print(f"{'chain':>5} {'flops':>6} {'inverting':>10} {'clock':<12} {'seen':>6} {'errors':>6}")
    errors = 0
    for index, (flops, inversions) in enumerate(chains):
        stream, marker = streams[index]
        parity = inversions % 2
        mismatches = []
        for cycle in range(len(flops) - 1, cycles):
            expected = str(stream[cycle - len(flops) + 1] ^ parity)
            actual = outputs[cycle][index]
            if actual != expected:
                mismatches.append((cycle, expected, actual))

        # the single 1 is the last of its polarity at scan_out, wherever the chain ends
        marks = [cycle for cycle in range(cycles) if outputs[cycle][index] == str(1 ^ parity)]
        seen = str(marks[-1] - marker + 1) if marks else "-"
        inverting = f"{inversions} {'odd' if parity else 'even'}"
        print(f"{index:>5} {len(flops):>6} {inverting:>10} {','.join(clocks[index]):<12} {seen:>6} {len(mismatches):>6}")
        for cycle, expected, actual in mismatches[:3]:
            print(f"      cycle {cycle}: scan_out[{index}] is {actual}, expected {expected}")
        errors += len(mismatches)

    seconds = time.monotonic() - started
    if errors:
        fail(f"{errors} wrong bits at scan_out, {seconds:.0f} s")
    print(f"scan_flush: PASS {chain_count} chains, {len(on_chains)} flops, {cycles} shift cycles, {seconds:.0f} s")


if __name__ == "__main__":
    main()
