import os
import re
from pathlib import Path

MODEL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
OUTPUT_PATTERN = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);$", re.M)


def flavours(netlist_text):
    return sorted(set(re.findall(r"_ASAP7_75t_(L|SL|R)\b", netlist_text)))


# kit cell models for each Vt flavour in use, and the pins of every cell
def write_models(used_flavours, target):
    sources = sorted(MODEL_DIR.glob("asap7sc7p5t_*_RVT_*.v")) + [MODEL_DIR / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        raise RuntimeError(f"kit cell models not found in {MODEL_DIR}")

    # only the RVT models ship, and the other flavours have the same function
    text = "\n".join(path.read_text() for path in sources)

    # the timing checks only feed the notifier and slow the flops down, so they
    # are dropped and the delayed pins become the pins
    text = re.sub(r"^\s*// Timing\n.*?^\s*endspecify\n", "", text, flags=re.M | re.S)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    if "specify" in text or "delayed_" in text:
        raise RuntimeError("unexpected timing section in the kit models")

    # flops and latches get one 10 ps step on their output: with zero delay, a
    # flop behind a clock gate takes the new value of the flop that feeds it
    text, delayed = OUTPUT_PATTERN.subn(r"\1buf #0.01 (\2, \3);", text)
    if delayed < 20:
        raise RuntimeError(f"only {delayed} flop and latch outputs found in the kit models")

    pins = {}
    copies = []
    for flavour in used_flavours:
        copy = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
        copies.append(copy)
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", copy, re.M | re.S):
            name, body = match.group(1), match.group(3)
            inputs, outputs = [], []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                listed = [item.strip() for item in names.split(",") if item.strip()]
                (inputs if direction == "input" else outputs).extend(listed)
            pins[name] = (inputs, outputs)
    Path(target).write_text("\n".join(copies))
    return pins


# empty cells for Yosys
def write_stubs(pins, target):
    lines = []
    for name, (inputs, outputs) in sorted(pins.items()):
        ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
        lines.append(f"module {name} ({', '.join(ports)});\nendmodule")
    Path(target).write_text("\n".join(lines) + "\n")
