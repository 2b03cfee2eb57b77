#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

SUFFIXES = ("R", "L", "SL")

parser = argparse.ArgumentParser(description="Write ASAP7 cell models for gate-level simulation in every Vt.")
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
parser.add_argument("--output", required=True)
parser.add_argument("--clock-to-q", default="0.05", help="sequential output delay in ns")
arguments = parser.parse_args()

kit = pathlib.Path(arguments.kit)
sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
if len(sources) != 5:
    sys.exit(f"gate_models: expected five RVT model files in {kit}, found {len(sources)}")

# SEQUENTIAL OUTPUTS
# The netlist is simulated without delays, and a flop that updates in the same
# time step as the clock edge can be sampled by a neighbour whose clock comes
# through more buffers or a clock gate. Every flop and latch output therefore
# gets a small delay, well under half of any clock period used.
sequential_output = re.compile(r"^(\s*)buf \((QN|Q), (int_fwire_IQN|int_fwire_IQ)\);", re.MULTILINE)

# TIMING
# The cell functions read their inputs through the delayed nets of the
# $setuphold checks, which Icarus 12 leaves unconnected. Each delayed net is
# assigned its input instead, and everything from the timing section of a cell
# to its end is dropped, because a zero-delay simulation has no use for
# timing checks, path delays or the gates that only serve their conditions.
timing_section = re.compile(r"^\s*// Timing\n.*?(?=^endmodule)", re.MULTILINE | re.DOTALL)
delayed_nets = re.compile(r"^(\s*)wire (delayed_\w+(?:, delayed_\w+)*);\n", re.MULTILINE)


def assign_delayed(match):
    nets = [net for net in match.group(2).split(", ") if not net.endswith("__bar")]
    assigns = "".join(f"{match.group(1)}assign {net} = {net[len('delayed_'):]};\n" for net in nets)
    return match.group(0) + assigns


text = []
delayed = 0
for source in sources:
    body = source.read_text()
    body, count = sequential_output.subn(rf"\1buf #({arguments.clock_to_q}) (\2, \3);", body)
    delayed += count
    modules = len(re.findall(r"^module ", body, re.MULTILINE))
    body, sections = timing_section.subn("", body)
    if sections != modules:
        sys.exit(f"gate_models: {source.name} has {modules} cells and {sections} timing sections")
    body = delayed_nets.sub(assign_delayed, body)
    text.append(f"// {source.name}\n{body}")
model = "\n".join(text)

declared = {net for net in re.findall(r"\bdelayed_\w+", model) if not net.endswith("__bar")}
assigned = set(re.findall(r"assign (delayed_\w+) =", model))
if not declared or declared != assigned or re.search(r"\b(specify|adacond\w*|int_twire\w*)\b", model):
    sys.exit("gate_models: the timing sections were not removed cleanly")

storage = len(re.findall(r"^module (DFF|SDF|DHL|DLL)\w*_ASAP7_75t_R\b", model, re.MULTILINE))
if delayed != storage:
    sys.exit(f"gate_models: {storage} flops and latches, but {delayed} outputs found to delay")

# OTHER VT FLAVOURS
# The LVT and SLVT cells have the RVT functions. The primitives are guarded by
# ifdef, so the copies share one definition of each.
names = set(re.findall(r"^module (\w+)_ASAP7_75t_R\b", model, re.MULTILINE))
output = pathlib.Path(arguments.output)
output.parent.mkdir(parents=True, exist_ok=True)
with output.open("w") as file:
    for suffix in SUFFIXES:
        file.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", model))
        file.write("\n")
print(f"gate_models: {len(names)} cells in {len(SUFFIXES)} flavours, {delayed} sequential outputs delayed by {arguments.clock_to_q} ns, written to {output}")
