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


# netlists, written from databases
def netlists_of(designs, out, timeout):
    netlists = []
    for design in map(Path, designs):
        if design.suffix == ".odb":
            netlist = out / f"{design.parent.name}_{design.stem}.v"
            netlist.unlink(missing_ok=True)
            script = out / f"{netlist.stem}_write.tcl"
            script.write_text(f"read_db {design.resolve()}\nwrite_verilog {netlist}\n")
            run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], out / f"{netlist.stem}_write.log", timeout)
            if not netlist.is_file():
                fail(f"openroad wrote no {netlist}")
            design = netlist
        netlists.append(design.resolve())
    return netlists


# kit cell models and the flat connectivity, from Yosys
def connectivity(netlists, models, top, out, timeout):
    cells = out / "cells.v"
    stubs = out / "stubs.v"
    text = "".join(netlist.read_text() for netlist in netlists)
    try:
        pins = asap7_cells.write_models(asap7_cells.flavours(text), cells)
    except RuntimeError as error:
        fail(str(error))
    asap7_cells.write_stubs(pins, stubs)

    flat = out / "flat.json"
    flat.unlink(missing_ok=True)
    script = [f"read_verilog -lib {stubs}"]
    script += [f"read_verilog -sv -lib {model}" for model in models]
    script += [f"read_verilog {netlist}" for netlist in netlists]
    script += [f"hierarchy -top {top}", "flatten", f"write_json {flat}"]
    run(["yosys", "-q", "-p", "; ".join(script)], out / "yosys.log", timeout, env=dict(os.environ, TMPDIR="/tmp"))
    try:
        netlist = Netlist(json.loads(flat.read_text())["modules"][top], pins)
        if len(netlist.ports["scan_in"]["bits"]) != len(netlist.ports["scan_out"]["bits"]):
            fail("scan_in and scan_out differ in width")
    except (OSError, ValueError, KeyError) as error:
        fail(f"unreadable connectivity in {flat}: {error!r}")
    return netlist, cells


# every chain from scan_out back to scan_in, with its flops, inversions and clock
def trace(netlist):
    chains = []
    clocks = []
    faults = []
    broken = 0
    for index in range(len(netlist.ports["scan_in"]["bits"])):
        try:
            flops, inversions = netlist.chain(index)
        except Broken as error:
            faults.append(str(error))
            chains.append(([], 0))
            clocks.append([])
            broken += 1
            continue
        chains.append((flops, inversions))
        clocks.append(sorted({netlist.clock(flop) for flop in flops}))
        if len(clocks[-1]) != 1 or clocks[-1][0] not in netlist.ports:
            faults.append(f"chain {index}: flops on {', '.join(clocks[-1])}")
        if re.search(r"reset_sync\.meta_q", flops[-1]):
            faults.append(f"chain {index}: ends on the synchronizer stage {flops[-1]}")

    on_chains = {flop for flops, _ in chains for flop in flops}
    if len(on_chains) != sum(len(flops) for flops, _ in chains):
        faults.append("a flop lies on two chains")
    scan_flops = {name for name, cell in netlist.cells.items() if cell["type"].startswith("SDF")}
    off_chains = sorted(scan_flops - on_chains)
    if off_chains and not broken:
        faults.append(f"{len(off_chains)} scan flops on no chain, first {off_chains[0]}")
    plain_flops = sorted(name for name, cell in netlist.cells.items() if cell["type"].startswith("DFF"))
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    return chains, clocks, faults


# test mode: the middle flop of a chain, among the flops of the netlist itself, gets its scan input tied low
def cut(netlist, flops, out):
    text = netlist.read_text()
    own = {name.lstrip("\\") for name in re.findall(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\(", text, re.M)}
    candidates = [flop for flop in flops if flop in own]
    if not candidates:
        fail(f"the chain has no flop of {netlist} to cut")
    flop = candidates[len(candidates) // 2]
    header = re.search(r"^\s*SDF\w+\s+\\?" + re.escape(flop) + r"(?=[\s(])", text, re.M)
    end = text.index(";", header.end())
    instance, count = re.subn(r"\.SI\s*\(\s*(\\\S+\s*|[^)\s]+\s*)\)", ".SI(1'b0)", text[header.end():end], count=1)
    if count != 1:
        fail(f"no scan input found on {flop} in {netlist}")
    copy = out / netlist.name
    copy.write_text(text[:header.end()] + instance + text[end:])
    print(f"scan_flush: {flop}, flop {flops.index(flop) + 1} of {len(flops)} from scan_in, has SI tied low in {copy}")
    return copy.resolve()


# shift the pattern through every chain in Icarus and compare scan_out, allowing for the
# inversions and each chain's latency
def shift(ports, chains, clocks, sources, top, out, timeout):
    chain_count = len(chains)
    clock_ports = sorted({name for names in clocks for name in names})
    cycles = max(len(flops) for flops, _ in chains) + FLUSH_CYCLES + 16 + 2 * chain_count
    streams = [stimulus(index, cycles) for index in range(chain_count)]
    rows = ["".join(str(streams[index][0][cycle]) for index in reversed(range(chain_count)))
            for cycle in range(cycles)]
    (out / "stimulus.txt").write_text("\n".join(rows) + "\n")

    # testbench, one stimulus column per chain with chain 0 on the right
    declarations = []
    connections = []
    for name, port in ports.items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {'reg' if port['direction'] == 'input' else 'wire'} {vector}{name};")
        connections.append(f"    .{name}({name})")
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    quiet = [f"    {name} = 0;" for name in inputs if name not in ("scan_en", "scan_in")]
    rise = "".join(f" {name} = 1;" for name in clock_ports)
    fall = "".join(f" {name} = 0;" for name in clock_ports)
    bench = out / "scan_flush_tb.v"
    bench.write_text(f"""`timescale 1ns/1ps
module scan_flush_tb;
{chr(10).join(declarations)}
  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {top} dut (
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

    image = out / "flush.vvp"
    image.unlink(missing_ok=True)
    run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_flush_tb"] + [str(path) for path in sources + [bench]],
        out / "compile.log", timeout)
    log = run(["vvp", "-n", str(image)], out / "sim.log", timeout)
    outputs = {}
    for line in log.splitlines():
        match = re.fullmatch(r"SCAN (\d+) ([01xz]+)", line)
        if match and len(match.group(2)) == chain_count:
            outputs[int(match.group(1))] = match.group(2)[::-1]
    if "SCAN END" not in log.splitlines() or sorted(outputs) != list(range(cycles)):
        fail(f"incomplete simulation output, see {out / 'sim.log'}")

    print(f"{'chain':>5} {'flops':>6} {'inverting':>10} {'clock':<12} {'seen':>6} {'errors':>6}")
    errors = []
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
        errors.append(len(mismatches))
    return cycles, errors


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of stitched chains in Icarus")
    parser.add_argument("design", nargs="+", help="netlists (.v) or databases (.odb), the top first, then its partitions")
    parser.add_argument("--top", default="vbs_tile")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--out", help="build folder, default build/checks/scan_flush/TOP")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="test mode: the check must find a cut in CHAIN, made in a copy of the first netlist")
    parser.add_argument("--timeout", type=float, default=1200)
    args = parser.parse_args()

    started = time.monotonic()
    out = Path(args.out).resolve() if args.out else ROOT / f"build/checks/scan_flush/{args.top}"
    out.mkdir(parents=True, exist_ok=True)
    for design in map(Path, args.design + args.model):
        if not design.is_file():
            fail(f"{design} not found")
    netlists = netlists_of(args.design, out, args.timeout)
    models = [Path(model).resolve() for model in args.model]
    netlist, cells = connectivity(netlists, models, args.top, out, args.timeout)
    chains, clocks, faults = trace(netlist)

    # the cut copy is traced again and shifted with the lengths of the intact chains,
    # and the test passes only if both report the cut chain and nothing else
    if args.cut is not None:
        if faults or not 0 <= args.cut < len(chains):
            fail(f"chain {args.cut} cannot be cut in a netlist with {len(faults)} chain faults and {len(chains)} chains")
        out = out / "cut"
        out.mkdir(exist_ok=True)
        netlists[0] = cut(netlists[0], chains[args.cut][0], out)
        netlist, cells = connectivity(netlists, models, args.top, out, args.timeout)
        faults = trace(netlist)[2]
    elif faults:
        for fault in faults:
            print(f"scan_flush: {fault}")
        fail(f"{len(faults)} chain faults")

    cycles, errors = shift(netlist.ports, chains, clocks, [cells, *models, *netlists], args.top, out, args.timeout)
    for fault in faults:
        print(f"scan_flush: {fault}")
    seconds = time.monotonic() - started
    if args.cut is not None:
        caught = [fault for fault in faults if fault.startswith(f"chain {args.cut}:")]
        wrong = [index for index, count in enumerate(errors) if count]
        if not caught or len(caught) != len(faults) or wrong != [args.cut]:
            fail(f"the cut in chain {args.cut} was not found alone, {seconds:.0f} s")
        print(f"scan_flush: PASS the cut in chain {args.cut} fails the trace and gives {errors[args.cut]} wrong bits, "
              f"{seconds:.0f} s")
        return
    if faults or any(errors):
        fail(f"{len(faults)} chain faults, {sum(errors)} wrong bits at scan_out, {seconds:.0f} s")
    flops = sum(len(flops) for flops, _ in chains)
    print(f"scan_flush: PASS {len(chains)} chains, {flops} flops, {cycles} shift cycles, {seconds:.0f} s")

if __name__ == "__main__":
    main()
