#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
         "RM_IHPSG13_1P_256x32_c2_bm_bist"]
TESTBENCH = PROJECT / "tests/own/scan/scan_tb.sv"
CLOCK_GATES = PROJECT / "tests/own/clock_gates.v"
PARTITIONS = 4
TOP_CHAINS = 5
LINK_CHAINS = 4
MARGIN = 200                                    # shift cycles beyond the longest possible chain


class Unreadable(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{command[0]} timed out after {timeout} s, see {log}")
    if done.returncode:
        raise Unreadable(f"{command[0]} failed, see {log}")


# CELL MODELS
# Functions come from Liberty with no delay. The SRAMs are empty shells,
# because no chain passes through them.
def cell_models(scratch):
    cells, shells = scratch / "cells.v", scratch / "srams.v"
    script = f"read_liberty -ignore_miss_func {CELL_LIB}; "
    script += "".join(f"read_liberty -lib {KIT}/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib; " for name in SRAMS)
    script += f"write_verilog -noattr {cells}; write_verilog -noattr -blackboxes {shells}"
    run(["yosys", "-q", "-p", script], scratch / "cells.log", 120)
    return [cells, shells, CLOCK_GATES]


# NETLIST
def read_modules(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(str(error))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
        modules[found.group(1)] = found.group(2)
    return modules


def net_name(text):
    return text.strip().lstrip("\\").strip()


def declared_ports(body):
    ports = {}
    for direction, msb, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):\d+\]\s*)?([^;]+);",
                                            body, re.M):
        for name in names.split(","):
            ports[net_name(name)] = (direction, int(msb) if msb else None)
    return ports


def instances(body):
    found = {}
    for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S))
        found[net_name(name)] = (cell, pins)
    return found


def bus_bits(expression, width, where):
    expression = expression.strip()
    if expression.startswith("{"):
        items = [net_name(item) for item in expression[1:-1].split(",")]
        if len(items) != width:
            raise Unreadable(f"{where} joins {len(items)} nets to a {width}-bit port")
        return {width - 1 - index: item for index, item in enumerate(items)}
    if re.fullmatch(r"\\?[\w$/.\[\]]+", expression) and ":" not in expression:
        return {index: f"{net_name(expression)}[{index}]" for index in range(width)}
    raise Unreadable(f"{where} is connected to {expression!r}, which the trace does not read")


class Netlist:
    """One flat module with every net's driver, ready to trace chains backwards."""

    def __init__(self, path, module, outputs, blocks):
        modules = read_modules(path)
        if list(modules) != [module]:
            raise Unreadable(f"{path} should hold the flat module {module} alone, it holds {list(modules)[:4]}")
        body = modules[module]
        self.ports = declared_ports(body)
        self.cells = instances(body)
        self.flops = sum(1 for _, pins in self.cells.values() if "SCD" in pins and "SCE" in pins)
        self.blocks = [name for name, (cell, _) in self.cells.items() if cell in blocks]
        self.block_ports = blocks
        self.drivers = {}
        for name, (cell, pins) in self.cells.items():
            for pin, expression in pins.items():
                if cell in blocks:
                    if pin not in blocks[cell]:
                        raise Unreadable(f"{path}: {name} connects {pin}, which {cell} does not declare")
                    direction, msb = blocks[cell][pin]
                    if direction != "output":
                        continue
                    if msb is None:
                        self.drivers[net_name(expression)] = (name, pin)
                    else:
                        for bit, net in bus_bits(expression, msb + 1, f"{name}.{pin}").items():
                            self.drivers[net] = (name, f"{pin}[{bit}]")
                elif cell not in outputs:
                    raise Unreadable(f"{path}: no model of {cell} ({name})")
                elif pin in outputs[cell]:
                    self.drivers[net_name(expression)] = (name, pin)
        for target, source in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
            self.drivers[net_name(target)] = ("assign", net_name(source))

    # From scan_out[k] back to scan_in[k]: buffers and inverters pass, a scan
    # flop leads on from SCD, a lockup latch from D and a partition from its
    # own scan_in. Returns the flops, the partition segments and the fault.
    def trace(self, chain, segments=None):
        net, stop = f"scan_out[{chain}]", f"scan_in[{chain}]"
        flops, parts, inverted, seen = 0, [], False, set()
        while net != stop:
            if net in seen:
                return flops, parts, f"loops back to {net}"
            seen.add(net)
            if net not in self.drivers:
                return flops, parts, f"stops at {net}, which nothing drives"
            name, pin = self.drivers[net]
            if name == "assign":
                net = pin
                continue
            cell, pins = self.cells[name]
            if "SCD" in pins and "SCE" in pins:
                flops += 1
                inverted ^= pin == "Q_N"
                net = net_name(pins["SCD"])
            elif re.match(r"sg13g2_dl", cell) and name.startswith("scan_lockup"):
                net = net_name(pins["D"])
            elif re.match(r"sg13g2_(buf|dlygate)", cell):
                net = net_name(pins["A"])
            elif re.match(r"sg13g2_inv", cell):
                inverted = not inverted
                net = net_name(pins["A"])
            elif segments is not None and name in self.blocks and pin.startswith("scan_out["):
                segment = int(pin[9:-1])
                if segments[segment] is None:
                    return flops, parts, f"runs into the broken chain {segment} of {name}"
                flops += segments[segment]
                parts.append((name, segment))
                width = self.block_ports[cell]["scan_in"][1] + 1
                net = bus_bits(pins["scan_in"], width, f"{name}.scan_in")[segment]
            else:
                return flops, parts, f"stops at {name} ({cell}), which drives {net}"
        if inverted:
            return flops, parts, "inverts the shifted bits"
        return flops, parts, None


def cell_outputs(models):
    outputs = {}
    for path in models:
        for name, body in read_modules(path).items():
            outputs[name] = {port for port, (direction, _) in declared_ports(body).items() if direction == "output"}
    return outputs


# SHIFT RUN
def shift(level, netlists, models, scratch, cycles, jobs):
    folder = scratch / level
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_tb", "--Mdir", str(folder / "obj"), "-o", "scan_sim"]
    if level == "dinard_corr":
        command.append("-DTOP")
    command += [str(path) for path in models + netlists]
    command.append(str(TESTBENCH))
    run(command, folder / "build.log", 1200)
    run([str(folder / "obj/scan_sim"), f"+cycles={cycles}"], folder / "shift.log", 600)

    lengths, patterns = {}, {}
    for line in (folder / "shift.log").read_text().splitlines():
        if not line.startswith("CHAIN "):
            continue
        found = re.fullmatch(r"CHAIN (\d+) (PATTERN (\d+) (\d+)|LENGTH (\d+)|BROKEN|AMBIGUOUS (\d+))", line.strip())
        if not found:
            raise Unreadable(f"{folder / 'shift.log'} has a line that is not understood: {line}")
        chain = int(found.group(1))
        if found.group(3):
            patterns[chain] = (int(found.group(3)), int(found.group(4)))
        elif chain in lengths:
            raise Unreadable(f"chain {chain} is reported twice in {folder / 'shift.log'}")
        else:
            lengths[chain] = int(found.group(5)) if found.group(5) else found.group(2).split()[0]
    return lengths, patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["corr_link", "dinard_corr"])
    parser.add_argument("--link-netlist", default="build/signoff/corr_link/layout/final.v")
    parser.add_argument("--top-netlist", default="build/signoff/dinard_corr/layout/final.v")
    parser.add_argument("--scratch", default=str(PROJECT / "build/checks/scan"))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    scratch = Path(args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    name = f"scan_{args.level}"

    faults, notes = [], {}
    try:
        models = cell_models(scratch)
        outputs = cell_outputs(models)

        # NETLIST TRACE
        link = Netlist(args.link_netlist, "corr_link", outputs, {})
        segments = {}
        for chain in range(LINK_CHAINS):
            flops, _, broken = link.trace(chain)
            segments[chain] = None if broken else flops
            if broken and args.level == "corr_link":
                faults.append(f"chain {chain} {broken} ({flops} flops traced)")
        if args.level == "corr_link":
            traced, total, chains = segments, link.flops, LINK_CHAINS
            netlists = [Path(args.link_netlist).resolve()]
        else:
            top = Netlist(args.top_netlist, "dinard_corr", outputs, {"corr_link": link.ports})
            if len(top.blocks) != PARTITIONS:
                raise Unreadable(f"{args.top_netlist} holds {len(top.blocks)} corr_link instances")
            traced, total, chains = {}, top.flops + PARTITIONS * link.flops, TOP_CHAINS
            for chain in range(TOP_CHAINS):
                flops, parts, broken = top.trace(chain, segments)
                traced[chain] = None if broken else flops
                if broken:
                    faults.append(f"chain {chain} {broken} ({flops} flops traced)")
                    continue
                wanted = {(block, chain) for block in top.blocks} if chain < LINK_CHAINS else set()
                if set(parts) != wanted or len(parts) != len(wanted):
                    faults.append(f"chain {chain} passes through {parts}, not chain {chain} of every partition")
                if parts:
                    notes[chain] = (f" ({len(parts)} x {segments[chain]} in corr_link, "
                                    f"then {flops - len(parts) * segments[chain]} in the top)")
            netlists = [Path(args.top_netlist).resolve(), Path(args.link_netlist).resolve()]
        on_chains = sum(flops for flops in traced.values() if flops is not None)
        if None not in traced.values() and on_chains != total:
            faults.append(f"the chains hold {on_chains} of the netlist's {total} scan flops")

        # SIMULATION
        measured, patterns = shift(args.level, netlists, models, scratch, total + MARGIN, args.jobs)
        if sorted(measured) != list(range(chains)) or sorted(patterns) != list(range(chains)):
            raise Unreadable(f"the {args.level} run reported chains {sorted(measured)}")
        # A constant pattern matches at every length, so the bench's own bits
        # must be random before its lengths are believed.
        for chain, (ones, cycles) in patterns.items():
            if cycles != total + MARGIN or not cycles / 4 < ones < 3 * cycles / 4:
                raise Unreadable(f"chain {chain} was shifted {ones} ones in {cycles} bits, not a random pattern")
    except Unreadable as error:
        print(f"error: {error}")
        print(f"CHECK {name} FAIL unreadable")
        return 1

    # JUDGEMENT
    for chain in range(chains):
        length, expected = measured[chain], traced[chain]
        traced_text = "trace broken" if expected is None else f"{expected} flops traced{notes.get(chain, '')}"
        shifted_text = {"BROKEN": "no length", "AMBIGUOUS": "several lengths"}.get(length, f"{length} shifted")
        print(f"chain {chain}: {traced_text}, {shifted_text}")
        if length == "BROKEN":
            faults.append(f"chain {chain} does not return the shifted bits")
        elif length == "AMBIGUOUS":
            faults.append(f"chain {chain} returns the bits at several lengths")
        elif expected is not None and length != expected:
            faults.append(f"chain {chain} shifts {length} bits, the netlist traces {expected} flops")
    for fault in faults:
        print(f"fault: {fault}")
    shifted = sum(length for length in measured.values() if isinstance(length, int))
    print(f"CHECK {name} {'FAIL' if faults else 'PASS'} {shifted}/{total}_flops {chains}_chains")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
