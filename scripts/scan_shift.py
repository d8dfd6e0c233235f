import argparse
import csv
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HARNESS = Path(__file__).with_name("scan_shift.sv")
HARNESS_TOP = "scan_shift_tb"
CHAINS = 16
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
MARGIN = 256                          # extra cycles, also the shortest compare
BUILD_SECONDS = 1200
RUN_SECONDS = 300


class Failure(Exception):
    pass


# LIBERTY
# Only what the chain trace and the clock gate models need: pin directions and
# functions, the kind of storage, and the clock gating attributes.
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.storage = set()
        self.gating = None
        self.gate_pins = {}

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]


GROUP = re.compile(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            cell_depth = 0
            pins = []
            pin_depth = 0
            for line in handle:
                text = line.strip()
                group = GROUP.match(text)
                if group:
                    kind = group.group(1)
                    if kind == "cell":
                        cell = Cell(group.group(2).strip())
                        cells[cell.name] = cell
                        cell_depth = depth
                        pins = []
                    elif cell and depth == cell_depth + 1:
                        if kind in ("pin", "bus"):
                            pins = [name.strip() for name in group.group(2).split(",")]
                            pin_depth = depth
                        elif kind in ("ff", "latch", "statetable"):
                            cell.storage.add(kind)
                elif cell:
                    attribute = ATTRIBUTE.match(text)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if key == "clock_gating_integrated_cell" and depth == cell_depth + 1:
                            cell.gating = value
                        elif pins and depth == pin_depth + 1:
                            for pin in pins:
                                if key == "direction":
                                    cell.direction[pin] = value
                                elif key == "function":
                                    cell.function[pin] = value
                                elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                                    cell.gate_pins[key] = pin
                depth += line.count("{") - line.count("}")
                if cell and depth <= cell_depth:
                    cell = None
                if pins and depth <= pin_depth:
                    pins = []
    return cells


# NETLIST
class Instance:
    def __init__(self, master, name, start, end):
        self.master = master
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}
        self.raw = {}


STATEMENT = re.compile(r"[^;]*;")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$", re.S)
DECLARATIONS = ("module", "input", "output", "inout", "wire", "reg", "supply0", "supply1")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+\[", "[", name)


def read_netlist(path):
    text = open(path).read()
    instances = {}
    aliases = {}
    modules = 0
    for match in STATEMENT.finditer(text):
        body = re.sub(r"//[^\n]*", "", match.group(0)[:-1]).strip()
        body = re.sub(r"/\*.*?\*/", "", body, flags=re.S).strip()
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
        if not body:
            continue
        first = body.split()[0]
        if first == "module":
            modules += 1
        if first in DECLARATIONS:
            continue
        if first == "assign":
            assign = ASSIGN.match(body)
            if not assign:
                raise Failure(f"cannot read netlist statement '{body[:60]}'")
            aliases[plain(assign.group(1))] = plain(assign.group(2))
            continue
        instance = INSTANCE.match(body)
        if not instance:
            raise Failure(f"cannot read netlist statement '{body[:60]}'")
        cell = Instance(instance.group(1), plain(instance.group(2)), match.start(), match.end())
        for pin, net in CONNECTION.findall(instance.group(3)):
            cell.raw[pin] = net
            if net and not net.startswith("{"):
                cell.pins[pin] = plain(net)
        instances[cell.name] = cell
    if modules != 1:
        raise Failure(f"expected one flat module in {path}, found {modules}")
    return text, instances, aliases


# CHAIN LIST
def read_chain_list(path):
    chains = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            name = row["instance"].replace("\\", "")
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), name, row["clock"]))
    for chain in chains:
        chains[chain] = [name for position, name, clock in sorted(chains[chain])]
    return chains


# CHAIN TRACE
# Walks each chain back from its scan output through scan inputs, latch data
# inputs and single-input cells until it reaches its scan input port.
def stage_kind(cell):
    if cell is None:
        return None
    if "ff" in cell.storage and "SI" in cell.direction and "SE" in cell.direction:
        return "flop"
    if "latch" in cell.storage and "D" in cell.direction:
        return "latch"
    if not cell.storage and len(cell.inputs()) == 1 and len(cell.outputs()) == 1:
        return "buffer"
    return None


def output_inverts(cell, pin):
    if pin == "QN":
        return True
    if pin == "Q":
        return False
    function = cell.function.get(pin, "").replace(" ", "")
    source = cell.inputs()[0] if cell.inputs() else ""
    if function in (f"!{source}", f"(!{source})", f"{source}'"):
        return True
    if function in (source, f"({source})"):
        return False
    raise Failure(f"cannot tell the polarity of {cell.name} pin {pin}")


def trace_chains(instances, aliases, cells):
    drivers = {}
    for instance in instances.values():
        cell = cells.get(instance.master)
        if cell is None:
            continue
        for pin, net in instance.pins.items():
            if cell.direction.get(pin) == "output":
                drivers[net] = (instance, pin)

    traces = {}
    for chain in range(CHAINS):
        net = f"{SCAN_OUT}[{chain}]"
        stages = []
        inversions = 0
        while net != f"{SCAN_IN}[{chain}]":
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers or len(stages) > len(instances):
                raise Failure(f"chain {chain}: no path back from {net} to {SCAN_IN}[{chain}]")
            instance, pin = drivers[net]
            cell = cells[instance.master]
            kind = stage_kind(cell)
            if kind is None:
                raise Failure(f"chain {chain}: the path passes through {instance.master} {instance.name}")
            inversions += output_inverts(cell, pin)
            if kind == "flop":
                stages.append((instance.name, "flop"))
                net = instance.pins.get("SI")
            elif kind == "latch":
                stages.append((instance.name, "latch"))
                net = instance.pins.get("D")
            else:
                net = instance.pins.get(cell.inputs()[0])
            if net is None:
                raise Failure(f"chain {chain}: {instance.name} has an open input")
        stages.reverse()
        traces[chain] = (stages, inversions % 2 == 1)
    return traces


# BROKEN COPY
# Two faults of different kinds: a flop whose scan input skips the flop before
# it, which the trace sees too, and a flop whose scan enable is tied low,
# which only the simulation sees.
def middle_pair(chain, chain_list, instances, cells):
    names = chain_list[chain]
    for index in range(len(names) // 2, len(names)):
        pair = [instances.get(names[index - 1]), instances.get(names[index])]
        if all(stage_kind(cells.get(cell.master) if cell else None) == "flop" for cell in pair):
            return pair
    raise Failure(f"chain {chain}: no two neighbouring flops to break")


def break_copy(text, instances, cells, chain_list, skip_chains, hold_chains, path, choose=middle_pair):
    edits = []
    for chain in skip_chains:
        previous, target = choose(chain, chain_list, instances, cells)
        source = previous.raw["SI"]
        edits.append((target, "SI", f"{source} " if source.startswith("\\") else source))
        print(f"broken copy: chain {chain}, {target.name} takes its scan input from {source}, skipping {previous.name}")
    for chain in hold_chains:
        previous, target = choose(chain, chain_list, instances, cells)
        edits.append((target, "SE", "1'b0"))
        print(f"broken copy: chain {chain}, {target.name} has its scan enable tied low")

    pieces = []
    cursor = 0
    for instance, pin, net in sorted(edits, key=lambda edit: edit[0].start):
        statement = text[instance.start:instance.end]
        changed = re.sub(rf"\.{pin}\s*\([^()]*\)", lambda match: f".{pin}({net})", statement, count=1)
        if changed == statement:
            raise Failure(f"cannot rewire {instance.name} pin {pin}")
        pieces.append(text[cursor:instance.start])
        pieces.append(changed)
        cursor = instance.end
    pieces.append(text[cursor:])
    path.write_text("".join(pieces))


# CELL MODELS
# The standard cells come from their Liberty through Yosys. Yosys leaves out
# the clock gates, which are written here from their Liberty attributes, and
# the memories become empty shells whose outputs are 0, since shift keeps them
# disabled.
def write_if_changed(path, content):
    if path.exists() and path.read_text() == content:
        return
    path.write_text(content)


def run(command, log, seconds, environment=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds, env=environment)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {seconds} s, see {log}")
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        raise Failure(f"{command[0]} failed with status {result.returncode}, see {log}\n" + "\n".join(tail))


def clock_gate_model(cell):
    roles = {role[len("clock_gate_"):-len("_pin")]: pin for role, pin in cell.gate_pins.items()}
    if cell.gating not in ("latch_posedge", "latch_posedge_precontrol") or "clock" not in roles \
            or "enable" not in roles or "out" not in roles:
        raise Failure(f"no model for clock gate {cell.name} ({cell.gating})")
    enable = roles["enable"]
    if cell.gating == "latch_posedge_precontrol":
        if "test" not in roles:
            raise Failure(f"clock gate {cell.name} has no test pin")
        enable = f"{roles['enable']} | {roles['test']}"
    ports = [roles["out"], roles["clock"], roles["enable"]] + ([roles["test"]] if "test" in roles else [])
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines.append(f"  output {roles['out']};")
    for pin in ports[1:]:
        lines.append(f"  input {pin};")
    lines.append("  reg enable_latch;")
    lines.append("  always @*")
    lines.append(f"    if (!{roles['clock']})")
    lines.append(f"      enable_latch = {enable};")
    lines.append(f"  assign {roles['out']} = {roles['clock']} & enable_latch;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def build_models(model_dir, instances, cells, cell_liberty, macro_liberty):
    model_dir.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, TMPDIR="/tmp")

    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in cell_liberty)
    script += f"opt_clean\nwrite_verilog -noattr {model_dir}/cells.new.v\n"
    (model_dir / "cells.ys").write_text(script)
    run(["yosys", "-q", "-s", str(model_dir / "cells.ys")], model_dir / "cells.log", 300, environment)

    script = "".join(f"read_liberty -lib {path}\n" for path in macro_liberty)
    script += f"setattr -mod -unset blackbox =*\nsetundef -undriven -zero\nwrite_verilog -noattr {model_dir}/macros.new.v\n"
    (model_dir / "macros.ys").write_text(script)
    run(["yosys", "-q", "-s", str(model_dir / "macros.ys")], model_dir / "macros.log", 300, environment)

    models = {}
    for kind in ("cells", "macros"):
        content = (model_dir / f"{kind}.new.v").read_text()
        models.update({name: kind for name in re.findall(r"^module\s+(\w+)", content, flags=re.M)})
        write_if_changed(model_dir / f"{kind}.v", content)

    connected = {}
    for instance in instances.values():
        connected[instance.master] = connected.get(instance.master, False) or bool(instance.raw)
    gates = []
    shells = []
    for master in sorted(connected):
        if master in models:
            continue
        cell = cells.get(master)
        if cell is not None and cell.gating:
            gates.append(clock_gate_model(cell))
        elif not connected[master]:
            shells.append(f"module {master} ();\nendmodule\n")
        else:
            raise Failure(f"no simulation model for {master}")
    write_if_changed(model_dir / "clock_gates.v", "".join(gates))
    write_if_changed(model_dir / "physical.v", "".join(shells))
    return [model_dir / name for name in ("cells.v", "macros.v", "clock_gates.v", "physical.v")]


# SIMULATION
def simulate(work_dir, models, netlist, cycles, seed):
    binary = work_dir / "obj" / f"V{HARNESS_TOP}"
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
               "--top-module", HARNESS_TOP, "--x-initial", "unique", "-Wno-lint", "-Wno-style",
               "-Mdir", str(work_dir / "obj"), "-o", binary.name]
    command += [str(path) for path in models] + [str(netlist), str(HARNESS)]
    run(command, work_dir / "build.log", BUILD_SECONDS)

    shift_log = work_dir / "shift.log"
    run([str(binary), f"+cycles={cycles}", f"+log={shift_log}", "+verilator+rand+reset+2",
         f"+verilator+seed+{seed}"], work_dir / "run.log", RUN_SECONDS)

    streams_in = [0] * CHAINS
    streams_out = [0] * CHAINS
    rows = 0
    for line in open(shift_log):
        fields = line.split()
        if len(fields) != 3 or int(fields[0]) != rows or not all(re.fullmatch(r"[0-9a-f]+", f) for f in fields[1:]):
            raise Failure(f"cannot read line {rows + 1} of {shift_log}: '{line.strip()}'")
        value_in, value_out = int(fields[1], 16), int(fields[2], 16)
        for chain in range(CHAINS):
            streams_in[chain] |= ((value_in >> chain) & 1) << rows
            streams_out[chain] |= ((value_out >> chain) & 1) << rows
        rows += 1
    if rows != cycles:
        raise Failure(f"{shift_log} holds {rows} cycles, {cycles} were run")
    return streams_in, streams_out


# COMPARISON
# scan_out at cycle k + delay must equal scan_in at cycle k, or its complement.
def matches(stream_in, stream_out, cycles, delay, inverted):
    width = cycles - delay
    mask = (1 << width) - 1
    expected = (stream_in ^ mask if inverted else stream_in) & mask
    return ((stream_out >> delay) & mask) ^ expected


def measure(stream_in, stream_out, cycles):
    found = []
    for delay in range(cycles - MARGIN + 1):
        for inverted in (False, True):
            if matches(stream_in, stream_out, cycles, delay, inverted) == 0:
                found.append((delay, inverted))
    return found


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty files")
    parser.add_argument("--macro-liberty", default="", help="memory Liberty files")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skip-flop", type=int, action="append", default=[], metavar="CHAIN",
                        help="simulate a copy in which one flop of CHAIN is bypassed")
    parser.add_argument("--hold-flop", type=int, action="append", default=[], metavar="CHAIN",
                        help="simulate a copy in which one flop of CHAIN has scan enable low")
    arguments = parser.parse_args()

    started = time.monotonic()
    work_dir = Path(arguments.work)
    work_dir.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist)
    for path in [netlist, Path(arguments.chains), HARNESS]:
        if not path.is_file():
            raise Failure(f"{path} is missing")
    cell_liberty = arguments.liberty.split()
    macro_liberty = arguments.macro_liberty.split()

    cells = read_liberty(cell_liberty + macro_liberty)
    text, instances, aliases = read_netlist(netlist)
    chain_list = read_chain_list(arguments.chains)
    if sorted(chain_list) != list(range(CHAINS)):
        raise Failure(f"{arguments.chains} lists chains {sorted(chain_list)}, expected 0 to {CHAINS - 1}")
    for chain, names in chain_list.items():
        unknown = [name for name in names if name not in instances]
        if unknown:
            raise Failure(f"chain {chain}: {len(unknown)} listed cells are not in the netlist, first {unknown[0]}")

    if arguments.skip_flop or arguments.hold_flop:
        netlist = work_dir / "broken.v"
        break_copy(text, instances, cells, chain_list, arguments.skip_flop, arguments.hold_flop, netlist)
        text, instances, aliases = read_netlist(netlist)

    # STRUCTURE
    traces = trace_chains(instances, aliases, cells)
    scan_flops = {name for name, instance in instances.items()
                  if stage_kind(cells.get(instance.master)) == "flop"}
    other_flops = sorted(name for name, instance in instances.items()
                         if instance.master in cells and "ff" in cells[instance.master].storage
                         and name not in scan_flops)
    traced = [name for stages, inverted in traces.values() for name, kind in stages if kind == "flop"]
    failures = {}
    for chain in range(CHAINS):
        listed = chain_list[chain]
        stages = [name for name, kind in traces[chain][0]]
        if stages != listed:
            position = next((index for index, pair in enumerate(zip(stages, listed)) if pair[0] != pair[1]),
                            min(len(stages), len(listed)))
            failures.setdefault(chain, []).append(
                f"the netlist leaves the list at position {position} "
                f"(list {listed[position] if position < len(listed) else 'end'}, "
                f"netlist {stages[position] if position < len(stages) else 'end'})")
    unchained = scan_flops - set(traced)
    repeated = len(traced) - len(set(traced))

    # SHIFT
    longest = max(len(names) for names in chain_list.values())
    cycles = 2 * longest + MARGIN
    models = build_models(work_dir / "models", instances, cells, cell_liberty, macro_liberty)
    streams_in, streams_out = simulate(work_dir, models, netlist, cycles, arguments.seed)

    # RESULTS
    print(f"{'chain':>5} {'flops':>7} {'lockups':>7} {'netlist':>7} {'measured':>8} {'output':>9}  result")
    total_flops = 0
    total_latches = 0
    for chain in range(CHAINS):
        listed_flops = sum(stage_kind(cells.get(instances[name].master)) == "flop" for name in chain_list[chain])
        latches = len(chain_list[chain]) - listed_flops
        stages, inverted = traces[chain]
        netlist_flops = sum(kind == "flop" for name, kind in stages)
        total_flops += listed_flops
        total_latches += latches
        found = measure(streams_in[chain], streams_out[chain], cycles)
        measured = "none"
        polarity = "-"
        if len(found) == 1:
            delay, measured_inverted = found[0]
            measured = str(delay)
            polarity = "inverted" if measured_inverted else "true"
            if delay != listed_flops:
                failures.setdefault(chain, []).append(f"shifts in {delay} cycles, the list has {listed_flops} flops")
            if measured_inverted != inverted:
                failures.setdefault(chain, []).append(
                    f"scan_out is {polarity}, the netlist has {'an odd' if inverted else 'an even'} number of inversions")
        elif not found:
            difference = matches(streams_in[chain], streams_out[chain], cycles, listed_flops, inverted)
            compared = cycles - listed_flops
            first = listed_flops + (difference & -difference).bit_length() - 1
            failures.setdefault(chain, []).append(
                f"scan_out follows scan_in at no delay, and at {listed_flops} cycles "
                f"{bin(difference).count('1')} of {compared} bits differ, the first at cycle {first}")
        else:
            measured = "several"
            failures.setdefault(chain, []).append(f"scan_out matches scan_in at {len(found)} delays")
        result = "FAIL" if chain in failures else "PASS"
        print(f"{chain:>5} {listed_flops:>7} {latches:>7} {netlist_flops:>7} {measured:>8} {polarity:>9}  {result}")

    print(f"{total_flops} scan flops and {total_latches} lockup latches on {CHAINS} chains, "
          f"{cycles} shift cycles, {time.monotonic() - started:.0f} s")
    print(f"flops on no chain: {len(other_flops)}")
    for name in other_flops:
        print(f"  {name}")
    problems = []
    if unchained:
        problems.append(f"scan flops on no chain: {len(unchained)}, first {sorted(unchained)[0]}")
    if repeated:
        problems.append(f"scan flops listed twice: {repeated}")
    for chain in sorted(failures):
        for message in failures[chain]:
            print(f"chain {chain}: {message}")
    for message in problems:
        print(message)

    if failures or problems:
        print(f"scan shift: FAIL on chains {' '.join(str(chain) for chain in sorted(failures))}".rstrip())
        return 1
    print(f"scan shift: PASS on {CHAINS} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"scan shift: FAIL, {failure}")
        sys.exit(1)
