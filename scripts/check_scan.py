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
PARTITIONS = 4
TOP_CHAINS = 5
LINK_CHAINS = 4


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
    return [cells, shells, PROJECT / "tests/own/clock_gates.v"]


# NETLIST
def scan_flops(netlist, module):
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        raise Unreadable(str(error))
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != [module]:
        raise Unreadable(f"{netlist} should hold the flat module {module} alone, it holds {modules[:4]}")
    flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s+\S+\s*\(", text, re.M))
    partitions = len(re.findall(r"^\s*corr_link\s+\S+\s*\(", text, re.M))
    if not flops:
        raise Unreadable(f"{netlist} holds no scan flop")
    return flops, partitions


# SHIFT RUN
def shift(level, netlists, scratch, cycles):
    folder = scratch / level
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_tb", "--Mdir", str(folder / "obj"), "-o", "scan_sim"]
    if level == "dinard_corr":
        command.append("-DTOP")
    command += [str(path) for path in cell_models(scratch) + netlists]
    command.append(str(PROJECT / "tests/own/scan_tb.sv"))
    run(command, folder / "build.log", 1800)
    run([str(folder / "obj/scan_sim"), f"+cycles={cycles}"], folder / "shift.log", 1800)

    lengths = {}
    for line in (folder / "shift.log").read_text().splitlines():
        found = re.fullmatch(r"CHAIN (\d+) (LENGTH (\d+)|BROKEN)", line.strip())
        if found:
            lengths[int(found.group(1))] = int(found.group(3)) if found.group(3) else None
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["corr_link", "dinard_corr"])
    parser.add_argument("--link-netlist", default="build/signoff/corr_link/layout/final.v")
    parser.add_argument("--top-netlist", default="build/signoff/dinard_corr/layout/final.v")
    parser.add_argument("--scratch", default="/var/cache/dinard/checks/scan")
    args = parser.parse_args()
    scratch = Path(args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)

    faults = []
    try:
        link_flops, _ = scan_flops(args.link_netlist, "corr_link")
        link = shift("corr_link", [Path(args.link_netlist).resolve()], scratch, link_flops + 200)
        if sorted(link) != list(range(LINK_CHAINS)):
            raise Unreadable(f"the corr_link run reported chains {sorted(link)}")
        chains, total = link, link_flops

        if args.level == "dinard_corr":
            top_flops, partitions = scan_flops(args.top_netlist, "dinard_corr")
            if partitions != PARTITIONS:
                raise Unreadable(f"{args.top_netlist} holds {partitions} corr_link instances")
            total = top_flops + PARTITIONS * link_flops
            netlists = [Path(args.top_netlist).resolve(), Path(args.link_netlist).resolve()]
            chains = shift("dinard_corr", netlists, scratch, total + 200)
            if sorted(chains) != list(range(TOP_CHAINS)):
                raise Unreadable(f"the dinard_corr run reported chains {sorted(chains)}")
    except Unreadable as error:
        print(f"error: {error}")
        print(f"CHECK scan FAIL unreadable all_flops_shifted")
        return 1

    # JUDGEMENT
    for chain, length in sorted(chains.items()):
        if length is None:
            faults.append(f"chain {chain} does not return the shifted bits")
            continue
        line = f"chain {chain}: {length} shifts"
        if args.level == "dinard_corr" and chain < LINK_CHAINS and link[chain] is not None:
            segment = length - PARTITIONS * link[chain]
            line += f" ({PARTITIONS} x {link[chain]} in corr_link, then top segment {segment})"
            if segment <= 0:
                faults.append(f"chain {chain} is no longer than its partition segments")
        print(line)
    measured = sum(length for length in chains.values() if length is not None)
    if measured != total:
        faults.append(f"the chains hold {measured} flops, the netlist {total} scan flops")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"CHECK scan {'FAIL' if faults else 'PASS'} {measured}/{total}_flops {len(chains)}_chains")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
