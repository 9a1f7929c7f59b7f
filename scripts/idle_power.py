#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [KIT / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("256x64", "64x64", "256x32")]
SRAM_MODELS.append(KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
PARTITIONS = ["u_link0", "u_link1", "u_link2", "u_link3"]
LIMIT = 0.15
TYPICAL_SPEF = "parasitics/typ_1p20V_25C.spef"


class Unreadable(Exception):
    pass


def run(command, log, timeout, environment=None):
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=PROJECT, env=environment)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{command[0]} timed out after {timeout} s, see {log}")
    if done.returncode:
        raise Unreadable(f"{command[0]} failed, see {log}")
    return Path(log).read_text()


def need(*paths):
    missing = [str(path) for path in paths if not Path(path).exists()]
    if missing:
        raise Unreadable(f"missing {', '.join(missing)}")


# GATE-LEVEL BENCH
# The bench runs unchanged on the final netlists. A second top module dumps
# the activity under dut, because the bench itself must write no file.
def simulate(args, scratch):
    cells = scratch / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {cells}"],
        scratch / "cells.log", 120)
    binary = scratch / "obj/bench"
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--trace", "--Mdir", str(scratch / "obj"), "-o", "bench",
               str(cells), str(PROJECT / "tests/own/clock_gates.v"), str(PROJECT / "tb/sram_faults.sv"),
               *map(str, SRAM_MODELS),
               str(args.top_netlist), str(args.link_netlist),
               str(PROJECT / "tb/dinard_corr_tb.sv"), str(PROJECT / "tests/own/vcd_dump.sv")]
    run(command, scratch / "build.log", 3600)

    activity = {}
    for test in ("idle", "workload"):
        vcd = scratch / f"{test}.vcd"
        output = run([str(binary), f"+test={test}", f"+vcd={vcd}", "+period_ns=7.518"],
                     scratch / f"{test}.log", 3600)
        if not re.search(r"^BENCH PASS$", output, re.M) or "BENCH FAIL" in output:
            raise Unreadable(f"the {test} run did not pass on the netlists, see {scratch / test}.log")
        activity[test] = dut_only(vcd)
    return activity


# Verilator traces the bench's own variables whatever scope $dumpvars names,
# and OpenSTA's read_vcd stops with "stoll" on a 64-bit one that holds a
# negative value (last_accepted = -8). Only the variables under dut are kept.
def dut_only(vcd):
    kept_ids = set()
    scopes = []
    header = []
    with open(vcd) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["$scope"]:
                scopes.append(words[2])
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$var"]:
                if scopes[:2] != ["dinard_corr_tb", "dut"]:
                    continue
                kept_ids.add(words[3])
            header.append(line)
            if words[:1] == ["$enddefinitions"]:
                break
        if not kept_ids:
            raise Unreadable(f"{vcd} holds no variable under dinard_corr_tb.dut")
        filtered = vcd.with_suffix(".dut.vcd")
        with open(filtered, "w") as target:
            target.writelines(header)
            for line in source:
                if line[0] in "#$":
                    target.write(line)
                elif line[0] in "br":
                    if line.split()[1] in kept_ids:
                        target.write(line)
                elif line[1:].strip() in kept_ids:
                    target.write(line)
    return filtered


# POWER
GROUPS = ("Sequential", "Combinational", "Clock")
TREE = re.compile(r"^(clkbuf|clkload|delaybuf|clock_split)_|_clock_buffer\d*$")


def unit_of(name):
    if TREE.search(name.replace("\\/", "_").split("/")[-1]):
        return "clock tree"
    if "/" not in name.replace("\\/", "_"):
        return "level buffers"
    return re.sub(r"\\", "", name.split("/")[0])


def stdcell_power(scratch, name, database, spef, sdc, vcd, scope, libraries=""):
    instances = scratch / f"{name}.instances.txt"
    environment = dict(os.environ, DB=str(database), SPEF=str(spef), SDC=str(sdc), VCD=str(vcd),
                       SCOPE=scope, EXTRA_LIBS=libraries, INSTANCES=str(instances))
    output = run(["openroad", "-exit", "-no_init", "-threads", "1", str(PROJECT / "scripts/idle_power.tcl")],
                 scratch / f"{name}.power.log", 3600, environment)
    found = re.search(r"^STDCELL_W (\S+)$", output, re.M)
    if not found:
        raise Unreadable(f"no standard-cell power in {scratch / name}.power.log")
    split = {}
    for group in GROUPS:
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", output, re.M)
        if not row:
            raise Unreadable(f"no {group} row in {scratch / name}.power.log")
        internal, switching, leakage, _ = map(float, row.groups())
        split[group] = internal + switching
        split["Leakage"] = split.get("Leakage", 0.0) + leakage
    units = {}
    for line in instances.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or not re.match(r"^[0-9.e+-]+$", fields[3]):
            continue
        units[unit_of(fields[4])] = units.get(unit_of(fields[4]), 0.0) + float(fields[3])
    if not units:
        raise Unreadable(f"no instance power in {instances}")
    return float(found.group(1)), split, units


def split_table(split, units, scratch):
    lines = ["standard-cell power in mW, macros excluded", ""]
    lines.append(f"{'level':<12} {'part':<28} {'idle':>9} {'workload':>9}")
    for level in ("top", "partitions"):
        for group in (*GROUPS, "Leakage"):
            row = [split[test][level].get(group, 0.0) * 1e3 for test in ("idle", "workload")]
            lines.append(f"{level:<12} {group.lower():<28} {row[0]:9.3f} {row[1]:9.3f}")
        names = sorted(units["workload"][level], key=lambda unit: -units["workload"][level][unit])
        for unit in names:
            row = [units[test][level].get(unit, 0.0) * 1e3 for test in ("idle", "workload")]
            lines.append(f"{level:<12} {'unit ' + unit:<28} {row[0]:9.3f} {row[1]:9.3f}")
    text = "\n".join(lines) + "\n"
    (scratch / "split.txt").write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-signoff", default="build/signoff/dinard_corr")
    parser.add_argument("--link-signoff", default="build/signoff/corr_link")
    parser.add_argument("--top-odb", default="build/dinard_corr/final/final.odb")
    parser.add_argument("--link-odb", default="build/corr_link/final/final.odb")
    parser.add_argument("--scratch", default=str(PROJECT / "build/checks/idle_power"))
    args = parser.parse_args()
    args.top_netlist = Path(args.top_signoff, "layout/final.v").resolve()
    args.link_netlist = Path(args.link_signoff, "layout/final.v").resolve()
    scratch = Path(args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    top_spef, link_spef = Path(args.top_signoff, TYPICAL_SPEF), Path(args.link_signoff, TYPICAL_SPEF)
    views = " ".join(str(path.resolve()) for path in Path("build/corr_link/views").glob("corr_link_typ.lib"))

    try:
        need(args.top_netlist, args.link_netlist, args.top_odb, args.link_odb, top_spef, link_spef)
        if not views:
            raise Unreadable("build/corr_link/views holds no corr_link_typ.lib")
        activity = simulate(args, scratch)
        power, split, units = {}, {}, {}
        for test, vcd in activity.items():
            scope = "dinard_corr_tb/dut"
            split[test] = {"top": {}, "partitions": {}}
            units[test] = {"top": {}, "partitions": {}}
            # The five sessions of a run read the same VCD side by side.
            with ThreadPoolExecutor(max_workers=5) as pool:
                jobs = [("top", pool.submit(stdcell_power, scratch, f"{test}_top", args.top_odb, top_spef,
                                            "flow/constraints/dinard_corr.sdc", vcd, scope, views))]
                for instance in PARTITIONS:
                    jobs.append(("partitions", pool.submit(stdcell_power, scratch, f"{test}_{instance}", args.link_odb,
                                                           link_spef, "flow/constraints/corr_link.sdc", vcd,
                                                           f"{scope}/{instance}")))
                results = [(level, job.result()) for level, job in jobs]
            power[test] = 0.0
            for level, (total, groups, by_unit) in results:
                power[test] += total
                for key, value in groups.items():
                    split[test][level][key] = split[test][level].get(key, 0.0) + value
                for key, value in by_unit.items():
                    units[test][level][key] = units[test][level].get(key, 0.0) + value
            if power[test] <= 0:
                raise Unreadable(f"the {test} run gives no standard-cell power")
        print(split_table(split, units, scratch))
    except (Unreadable, OSError) as error:
        print(f"error: {error}")
        print(f"CHECK idle_power FAIL unreadable {LIMIT:.0%}")
        return 1

    # JUDGEMENT
    share = power["idle"] / power["workload"]
    print(f"standard cells, macros excluded: idle {power['idle'] * 1e3:.3f} mW, "
          f"workload {power['workload'] * 1e3:.3f} mW")
    passed = share <= LIMIT
    print(f"CHECK idle_power {'PASS' if passed else 'FAIL'} {share:.1%} {LIMIT:.0%}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
