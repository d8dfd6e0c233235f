import argparse
import json
import random
import re
import sys
import time
from pathlib import Path

import scan_shift
from scan_shift import CHAINS, SCAN_IN, SCAN_OUT, Failure, output_inverts, stage_kind

BENCH_TEST = "mode_change"
BUILD_SECONDS = 1800
RUN_SECONDS = 900
HANDSHAKE = "u_reg.u_handshake."
WAITER_CAP_WORD = 0x030 // 4
LINK_MASK1 = 0x014

# Registers that a write in flight may name, in order of preference, and the
# bits that a write sets
IN_FLIGHT_TARGETS = (0x030, 0x014, 0x020, 0x02C, 0x010, 0x018, 0x01C, 0x024, 0x028)
WRITTEN_BITS = {0x030: 0x1FF}


class Conflict(Failure):
    pass


# CHAIN PARITIES
# Walks each chain back from scan_out. For every flop it records the
# inversions from its stored value to scan_out, counting the shift path as if
# the flops were wires. The whole chain's count then gives the inversions from
# scan_in to each stored value.
def chain_parities(instances, aliases, cells):
    drivers = {}
    for instance in instances.values():
        cell = cells.get(instance.master)
        if cell is None:
            continue
        for pin, net in instance.pins.items():
            if cell.direction.get(pin) == "output":
                drivers[net] = (instance, pin)

    chains = {}
    for chain in range(CHAINS):
        net = f"{SCAN_OUT}[{chain}]"
        inversions = 0
        flops = []
        while net != f"{SCAN_IN}[{chain}]":
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers or len(flops) > len(instances):
                raise Failure(f"chain {chain}: no path back from {net} to {SCAN_IN}[{chain}]")
            instance, pin = drivers[net]
            cell = cells[instance.master]
            kind = stage_kind(cell)
            if kind is None:
                raise Failure(f"chain {chain}: the path passes through {instance.master} {instance.name}")
            inversions += output_inverts(cell, pin)
            if kind == "flop":
                flops.append((instance.name, inversions % 2))
                net = instance.pins.get("SI")
            elif kind == "latch":
                net = instance.pins.get("D")
            else:
                net = instance.pins.get(cell.inputs()[0])
            if net is None:
                raise Failure(f"chain {chain}: {instance.name} has an open input")
        flops.reverse()
        total = inversions % 2
        chains[chain] = {
            "names": [name for name, to_out in flops],
            "to_out": [to_out for name, to_out in flops],
            "from_in": [total ^ to_out for name, to_out in flops],
            "total": total,
        }
    return chains, drivers


# SYNCHRONIZER FIRST STAGES
# The first stage of each synchronizer is not on a chain. At the last shift
# edge it takes the value that its source flop held before that edge, so the
# patterns set that value through the source's successor on the chain.
def first_stages(instances, cells, drivers, position):
    stages = {}
    for instance in instances.values():
        cell = cells.get(instance.master)
        if cell is None or "ff" not in cell.storage or stage_kind(cell) == "flop":
            continue
        net = instance.pins.get("D")
        inversions = 0
        for depth in range(64):
            if net not in drivers:
                raise Failure(f"{instance.name}: its input {net} has no driver")
            source, pin = drivers[net]
            source_cell = cells[source.master]
            inversions += output_inverts(source_cell, pin) if stage_kind(source_cell) else 0
            if stage_kind(source_cell) == "flop":
                break
            if stage_kind(source_cell) != "buffer":
                raise Failure(f"{instance.name}: its input comes through {source.master} {source.name}")
            net = source.pins.get(source_cell.inputs()[0])
        else:
            raise Failure(f"{instance.name}: no flop found behind its input")
        if source.name not in position:
            raise Failure(f"{instance.name}: its source {source.name} is on no chain")
        stages[instance.name] = (source.name, inversions % 2)
    return stages


# FLOP NAMES
# Flop instances are named after their RTL register, with the bit index of
# the flattened register in brackets.
def rtl_fields(chains):
    fields = {}
    for chain in chains.values():
        for name in chain["names"]:
            base = name.split("$")[0]
            match = re.fullmatch(r"(.*)\[(\d+)\]", base)
            if match:
                fields.setdefault(match.group(1), {})[int(match.group(2))] = name
            else:
                fields.setdefault(base, {})[None] = name
    return fields


# REGISTER MAP
# Read bit of each configuration register and the flop behind it
def register_map():
    registers = {0x004: [(0, "u_reg.intake_enable", None)]}
    for index in range(2):
        registers[0x010 + 4 * index] = [(bit, "u_reg.link_mask", 32 * index + bit) for bit in range(32)]
    for index in range(3):
        registers[0x018 + 4 * index] = [(bit, "u_reg.socket_mask", 32 * index + bit) for bit in range(32)]
        registers[0x024 + 4 * index] = [(bit, "u_reg.channel_mask", 32 * index + bit) for bit in range(32)]
    registers[0x030] = [(bit, "u_reg.waiter_cap", bit) for bit in range(9)]
    for link in range(4):
        registers[0x040 + 4 * link] = [(bit, "u_reg.credit_limit", 24 * link + bit) for bit in range(24)]
        registers[0x050 + 4 * link] = [(8 * vc + bit, "u_reg.region", 21 * link + 7 * vc + bit)
                                       for vc in range(3) for bit in range(7)]
    registers[0x060] = [(bit, "u_reg.inject", bit) for bit in range(19)]
    return registers


DEFAULTS = {0x004: 0, 0x010: 0x55555555, 0x014: 0xAAAAAAAA, 0x018: 0x49249249, 0x01C: 0x92492492,
            0x020: 0x24924924, 0x024: 0x00FF00FF, 0x028: 0x0F0F0F0F, 0x02C: 0x33333333, 0x030: 32,
            0x040: 0x00202020, 0x044: 0x00202020, 0x048: 0x00202020, 0x04C: 0x00202020,
            0x050: 0x00203030, 0x054: 0x00203030, 0x058: 0x00203030, 0x05C: 0x00203030, 0x060: 0}


class Design:
    def __init__(self, chains):
        self.chains = chains
        self.stages = {}
        self.fields = rtl_fields(chains)
        self.registers = register_map()
        self.position = {}
        for chain, info in chains.items():
            for index, name in enumerate(info["names"]):
                self.position[name] = (chain, index)
        self.core_resets = [name for base, bits in self.fields.items()
                            if re.fullmatch(r"rst_\w+_n", base) for name in bits.values()]
        if not self.core_resets:
            raise Failure("no core reset registers (rst_*_n) on the chains")

    def flop(self, base, index=None):
        bits = self.fields.get(base)
        if bits is None or index not in bits:
            label = base if index is None else f"{base}[{index}]"
            raise Failure(f"no scan flop for {label} on the chains")
        return bits[index]

    def field(self, base, value, width):
        return {self.flop(base, bit): (value >> bit) & 1 for bit in range(width)}

    def register(self, address, value):
        return {self.flop(base, index): (value >> bit) & 1 for bit, base, index in self.registers[address]}

    def register_value(self, values, address):
        return sum(values[self.flop(base, index)] << bit for bit, base, index in self.registers[address])

    def field_value(self, values, base, width):
        return sum(values[self.flop(base, bit)] << bit for bit in range(width))

    def stage(self, source_base):
        for name, (source, inversion) in self.stages.items():
            if source.split("$")[0] == source_base:
                return name
        raise Failure(f"no synchronizer first stage behind {source_base}")

    # Handshake at rest after a write, and every register as given
    def idle_state(self, registers, written):
        state = {name: 1 for name in self.core_resets}
        state.update({self.flop(HANDSHAKE + "reset_port_n"): 1, self.flop(HANDSHAKE + "reset_n"): 1,
                      self.flop(HANDSHAKE + "request_port"): 0, self.flop(HANDSHAKE + "request_level"): 0,
                      self.flop(HANDSHAKE + "cfg_ack"): 0,
                      self.flop(HANDSHAKE + "u_acknowledge_sync.second_stage"): 0,
                      self.flop(HANDSHAKE + "held_write"): 1,
                      self.flop("u_reg.request_seen"): 0, self.flop("u_reg.acknowledge_level"): 0,
                      self.flop("u_reg.u_request_sync.second_stage"): 0})
        state.update(self.field(HANDSHAKE + "held_word", WAITER_CAP_WORD, 14))
        state.update(self.field(HANDSHAKE + "held_wdata", written, 32))
        for address, value in registers.items():
            state.update(self.register(address, value))
        return state


# PATTERNS
# A load is one bit a chain and cycle. Required flop values are set first,
# then the bits that the synchronizer first stages take at the last edge.
# Those win over data values, which are read back from the final bits.
class Load:
    def __init__(self, design, cycles, seed, required=None, data=None, first_stage=None):
        self.design = design
        self.cycles = cycles
        generator = random.Random(seed)
        self.bits = {chain: [generator.getrandbits(1) for cycle in range(cycles)] for chain in design.chains}
        fixed = {}
        for values, hard in ((data or {}, False), (required or {}, True)):
            for name, value in values.items():
                chain, index = design.position[name]
                self.bits[chain][cycles - 1 - index] = value ^ design.chains[chain]["from_in"][index]
                fixed[(chain, index)] = hard
        for stage, value in (first_stage or {}).items():
            source, inversion = design.stages[stage]
            chain, index = design.position[source]
            bit = cycles - 2 - index
            if bit < 0:
                raise Failure(f"{stage}: its source {source} is too close to scan_out to set its last value")
            needed = value ^ inversion ^ design.chains[chain]["from_in"][index]
            if fixed.get((chain, index + 1)) and self.bits[chain][bit] != needed:
                successor = design.chains[chain]["names"][index + 1]
                raise Conflict(f"{stage} needs the opposite of the required value of {successor}")
            self.bits[chain][bit] = needed
            fixed[(chain, index + 1)] = True
        self.chosen = set(required or {}) | set(data or {})
        self.values = {}
        for chain, info in design.chains.items():
            for index, name in enumerate(info["names"]):
                self.values[name] = self.bits[chain][cycles - 1 - index] ^ info["from_in"][index]
        for name, value in (required or {}).items():
            if self.values[name] != value:
                raise Failure(f"load sets {name} to {self.values[name]}, required {value}")

    def scan_in(self, cycle):
        return sum(self.bits[chain][cycle] << chain for chain in self.bits)


# Expected scan_out of a load: the previous load in full, or the named flops
# of a known functional state, then the new bits that pass through short chains.
def unload_lines(load, previous):
    design = load.design
    lines = []
    for cycle in range(load.cycles):
        expected = 0
        care = 0
        for chain, info in design.chains.items():
            length = len(info["names"])
            if cycle >= length:
                bit = load.bits[chain][cycle - length] ^ info["total"]
            elif isinstance(previous, Load):
                bit = previous.bits[chain][load.cycles - length + cycle] ^ info["total"]
            else:
                name = info["names"][length - 1 - cycle]
                if name not in previous:
                    continue
                bit = previous[name] ^ info["to_out"][length - 1 - cycle]
            expected |= bit << chain
            care |= 1 << chain
        lines.append(f"{load.scan_in(cycle):04x} {expected:04x} {care:04x}")
    return lines


def plan_loads(design, cycles, seed):
    values = {"credit_limit": 0x00181C20}
    limits = {0x040 + 4 * link: values["credit_limit"] for link in range(4)}
    ack_level = design.stage("u_reg.acknowledge_level")
    request_level = design.stage(HANDSHAKE + "request_level")
    quiet_stages = {ack_level: 0, request_level: 0}

    # Register port shapes on the register clock side
    def port(request_level_value, request_port_value, ack_value, resets=1):
        return {design.flop(HANDSHAKE + "reset_port_n"): resets, design.flop(HANDSHAKE + "reset_n"): resets,
                design.flop(HANDSHAKE + "request_level"): request_level_value,
                design.flop(HANDSHAKE + "request_port"): request_port_value,
                design.flop(HANDSHAKE + "cfg_ack"): ack_value,
                design.flop(HANDSHAKE + "u_acknowledge_sync.second_stage"): ack_value}

    # With the synchronized request low the core side makes no access, so the
    # flop that remembers it is left free unless a value is asked for.
    def core(reset_value, sync_value, ack_value, seen_value=None):
        state = {name: reset_value for name in design.core_resets}
        state.update({design.flop("u_reg.u_request_sync.second_stage"): sync_value,
                      design.flop("u_reg.acknowledge_level"): ack_value})
        if seen_value is not None:
            state[design.flop("u_reg.request_seen")] = seen_value
        return state

    # A write held on the register clock side. The register is the first
    # whose word address the chain order lets the synchronizer stages take.
    def write_in_flight(load_seed, data, required, other_data, stages):
        for address in IN_FLIGHT_TARGETS:
            held = {design.flop(HANDSHAKE + "held_write"): 1}
            held.update(design.field(HANDSHAKE + "held_word", address // 4, 14))
            wdata = design.field(HANDSHAKE + "held_wdata", data, 32)
            try:
                load = Load(design, cycles, load_seed, {**required, **held}, {**wdata, **other_data}, stages)
            except Conflict:
                continue
            written = design.field_value(load.values, HANDSHAKE + "held_wdata", 32)
            if written & WRITTEN_BITS.get(address, 0xFFFF_FFFF) != DEFAULTS[address]:
                return load, address, written
        raise Failure("the chain order leaves no register that a write in flight can name")

    # ACCESS IN FLIGHT
    # The core side is in reset.
    rdata = design.field(HANDSHAKE + "cfg_rdata", 0x1E5A_7C93, 32)
    in_flight, address, written = write_in_flight(seed + 3, 0x5A3C_C0B7, {**port(1, 0, 0), **core(0, 0, 0)},
                                                  rdata, quiet_stages)
    values["access_in_flight.address"] = address
    values["access_in_flight.wdata"] = written
    values["access_in_flight.rdata"] = design.field_value(in_flight.values, HANDSHAKE + "cfg_rdata", 32)

    # REQUEST AT THE PORT
    # A request sampled at the port, none in flight yet. The bench holds a
    # write of LINK_MASK1 on the port.
    values["request_at_port.address"] = LINK_MASK1
    values["request_at_port.wdata"] = 0x6D2B_91E4
    required = {**port(0, 1, 0), **core(0, 0, 0)}
    at_port = Load(design, cycles, seed + 4, required, None, quiet_stages)

    # CORE STATE KEPT
    # Known configuration registers, handshake at rest on both sides, core
    # out of reset. The injection stays unarmed because it clears itself.
    required = {**port(0, 0, 0), **core(1, 0, 0), design.flop("u_reg.inject", 0): 0,
                design.flop("u_reg.intake_enable"): 1}
    data = {}
    shifted_values = {0x010: 0x1357_9BDF, 0x014: 0xECA8_6420, 0x018: 0x0F1E_2D3C, 0x01C: 0x4B5A_6978,
                      0x020: 0x8796_A5B4, 0x024: 0xC3D2_E1F0, 0x028: 0x1122_4488, 0x02C: 0x7EDC_BA98,
                      0x030: 0x0000_00C5, 0x040: 0x0010_0A07, 0x044: 0x0003_0609, 0x048: 0x0011_2233,
                      0x04C: 0x0045_6789, 0x050: 0x0014_3228, 0x054: 0x0001_0203, 0x058: 0x007F_7F7F,
                      0x05C: 0x0040_0810, 0x060: 0x0005_A5A4}
    for address, value in shifted_values.items():
        data.update(design.register(address, value))
    kept = Load(design, cycles, seed + 5, required, data, quiet_stages)
    for address in design.registers:
        values[f"core_kept.{address:03x}"] = design.register_value(kept.values, address)

    # BOTH RESETS
    # Every handshake flop busy, a write in flight and about to be made by
    # the core side, which is out of reset with intake open.
    required = {**port(1, 1, 1), **core(1, 1, 1, 0), design.flop("u_reg.intake_enable"): 1}
    both, address, written = write_in_flight(seed + 6, 0x0000_01D3, required, {}, {ack_level: 1, request_level: 1})

    for address in design.registers:
        if values[f"core_kept.{address:03x}"] == DEFAULTS[address]:
            raise Failure(f"the kept value of register {address:03x} equals its default")

    # LOADS AND WHAT EACH ONE PUSHES OUT
    first = Load(design, cycles, seed + 1)
    second = Load(design, cycles, seed + 2)
    settle = {"before_shift_1": 0x3C5A_A0C3, "before_access_in_flight": 0x0123_40E1,
              "before_request_at_port": 0x7F00_0011, "before_core_kept": 0x0000_0044}
    values.update(settle)
    target = values["access_in_flight.address"]
    after_in_flight = dict(DEFAULTS)
    after_in_flight[target] = values["access_in_flight.wdata"] & WRITTEN_BITS.get(target, 0xFFFF_FFFF)
    after_port = dict(after_in_flight)
    after_port[LINK_MASK1] = values["request_at_port.wdata"]

    def known(written, control, registers):
        state = dict(registers)
        state[0x004] = control
        state[0x030] = written & 0x1FF
        return design.idle_state(state, written)

    return values, [
        ("shift_1", both, known(settle["before_shift_1"], 1, {**DEFAULTS, **limits})),
        ("shift_2", first, both),
        ("shift_3", second, first),
        ("shift_4", in_flight, second),
        ("shift_5", at_port, in_flight),
        ("shift_6", kept, at_port),
        ("shift_7", both, kept),
        ("access_in_flight", in_flight, known(settle["before_access_in_flight"], 1, {**DEFAULTS, **limits})),
        ("request_at_port", at_port, known(settle["before_request_at_port"], 0, after_in_flight)),
        ("core_kept", kept, known(settle["before_core_kept"], 0, after_port)),
    ]


# BROKEN COPY
# The last flop of a chain, so that the flops before it still load their
# values and only the check at scan_out can see the fault.
def last_pair(chain, chain_list, instances, cells):
    names = chain_list[chain]
    for index in range(len(names) - 1, 0, -1):
        pair = [instances.get(names[index - 1]), instances.get(names[index])]
        if all(stage_kind(cells.get(cell.master) if cell else None) == "flop" for cell in pair):
            return pair
    raise Failure(f"chain {chain}: no two neighbouring flops to break")


# BENCH
def bench_sources(root):
    config = json.loads((root / "design.json").read_text())
    bench = config["bench"]
    files = [root / path for path in bench["files"]]
    includes = [root / path for path in bench["inc"]]
    models = sorted((root / "tb" / "models").glob("*.v"))
    period = config["clocks"][0]["period_ns"]
    return bench["top"], files, includes, models, period


# The simulator's data-flow optimization folds scan_en into terms that it
# refreshes only at the clock edges of the flops beside it, so the first edge
# after scan_en changes would still see the old value. It is turned off.
def build_bench(work_dir, top, sources, includes):
    binary = work_dir / "obj" / f"V{top}"
    command = ["verilator", "--binary", "--timing", "-j", "4", "-fno-dfg", "--timescale", "1ns/1ps",
               "--top-module", top, "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Mdir", str(work_dir / "obj"), "-o", binary.name]
    command += [f"-I{path}" for path in includes] + [str(path) for path in sources]
    scan_shift.run(command, work_dir / "build.log", BUILD_SECONDS)
    return binary


def main():
    parser = argparse.ArgumentParser(description="Run the bench through shift mode and back on a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty files")
    parser.add_argument("--macro-liberty", default="", help="memory Liberty files")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--bench-root", default=".", help="folder with design.json and the bench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold-flop", type=int, action="append", default=[], metavar="CHAIN",
                        help="simulate a copy in which the last flop of CHAIN has scan enable low")
    arguments = parser.parse_args()

    started = time.monotonic()
    work_dir = Path(arguments.work).resolve()
    pattern_dir = work_dir / "patterns"
    pattern_dir.mkdir(parents=True, exist_ok=True)
    root = Path(arguments.bench_root).resolve()
    netlist = Path(arguments.netlist)
    for path in [netlist, Path(arguments.chains), root / "design.json"]:
        if not path.is_file():
            raise Failure(f"{path} is missing")
    cell_liberty = arguments.liberty.split()
    macro_liberty = arguments.macro_liberty.split()

    # STRUCTURE
    cells = scan_shift.read_liberty(cell_liberty + macro_liberty)
    text, instances, aliases = scan_shift.read_netlist(netlist)
    chain_list = scan_shift.read_chain_list(arguments.chains)
    if sorted(chain_list) != list(range(CHAINS)):
        raise Failure(f"{arguments.chains} lists chains {sorted(chain_list)}, expected 0 to {CHAINS - 1}")
    chains, drivers = chain_parities(instances, aliases, cells)
    for chain in range(CHAINS):
        listed = [name for name in chain_list[chain] if stage_kind(cells.get(instances[name].master)) == "flop"]
        if listed != chains[chain]["names"]:
            raise Failure(f"chain {chain}: the netlist's chain differs from the chain list")
    design = Design(chains)
    design.stages = first_stages(instances, cells, drivers, design.position)
    longest = max(len(info["names"]) for info in chains.values())
    cycles = longest + 1

    # PATTERNS
    values, loads = plan_loads(design, cycles, arguments.seed)
    for name, load, previous in loads:
        lines = unload_lines(load, previous)
        (pattern_dir / f"{name}.txt").write_text(f"{cycles}\n" + "\n".join(lines) + "\n")
    (pattern_dir / "values.txt").write_text("".join(f"{key} {value:08x}\n" for key, value in values.items()))
    print(f"{len(loads)} loads of {cycles} shift cycles on {CHAINS} chains of up to {longest} flops, "
          f"{len(design.stages)} synchronizer first stages set through their sources")

    if arguments.hold_flop:
        chosen = set().union(*(load.chosen for name, load, previous in loads))
        for chain in arguments.hold_flop:
            previous, target = last_pair(chain, chain_list, instances, cells)
            if target.name in chosen:
                raise Failure(f"chain {chain}: its last flop {target.name} is set by the patterns")
        netlist = work_dir / "broken.v"
        scan_shift.break_copy(text, instances, cells, chain_list, [], arguments.hold_flop, netlist, last_pair)

    # BUILD
    top, files, includes, models, period = bench_sources(root)
    cell_models = scan_shift.build_models(work_dir / "models", instances, cells, cell_liberty, macro_liberty)
    cell_models = [path for path in cell_models if path.name != "macros.v"]
    build_started = time.monotonic()
    binary = build_bench(work_dir, top, cell_models + models + [netlist] + files, includes)
    build_seconds = time.monotonic() - build_started

    # RUN
    run_started = time.monotonic()
    log = work_dir / "run.log"
    failed = None
    try:
        scan_shift.run([str(binary), f"+test={BENCH_TEST}", f"+seed={arguments.seed}",
                        f"+mode_patterns={pattern_dir}", f"+period_ns={period}",
                        "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"], log, RUN_SECONDS)
    except Failure as failure:
        failed = str(failure)
    run_seconds = time.monotonic() - run_started

    # RESULTS
    lines = [line.rstrip("\n") for line in open(log) if not line.startswith("- ")]
    for line in lines:
        if line.startswith(("SCAN ", "MODE ", "ERROR", "cycles ")) or line.endswith(" errors"):
            print(line)
    print(f"build {build_seconds:.0f} s, run {run_seconds:.0f} s, total {time.monotonic() - started:.0f} s")
    if failed:
        print(f"mode change: FAIL, {failed}")
        return 1

    checked = [line for line in lines if line.startswith("SCAN ")]
    failing_loads = [line for line in checked if " FAIL chains " in line]
    failing = sorted({int(chain) for line in failing_loads for chain in line.split(" FAIL chains ")[1].split()})
    counts = [int(line.split()[0]) for line in lines if re.fullmatch(r"\d+ errors", line)]
    errors = (counts[-1] if counts else 0) - len(failing_loads)
    problems = []
    if errors:
        problems.append(f"{errors} bench errors")
    if len(checked) != len(loads):
        problems.append(f"{len(checked)} of {len(loads)} loads checked")
    if not lines or lines[-1] not in ("BENCH PASS", "BENCH FAIL"):
        problems.append("the bench did not finish")
    elif lines[-1] == "BENCH FAIL" and not failing and not problems:
        problems.append("the bench failed")
    if failing:
        chains_text = " ".join(str(chain) for chain in failing)
        print(f"mode change: FAIL on chains {chains_text}" + (f", and {', '.join(problems)}" if problems else ""))
        return 1
    if problems:
        print(f"mode change: FAIL, {', '.join(problems)}, see {log}")
        return 1
    print(f"mode change: PASS, {len(loads)} loads checked on {CHAINS} chains, the bench passed every step")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"mode change: FAIL, {failure}")
        sys.exit(1)
