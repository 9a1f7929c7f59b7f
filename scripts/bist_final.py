#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_CORE = KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
LINKS = 4
MACROS = 3 * LINKS
MARCH_OPERATIONS = 10                           # March C- touches each word ten times
MACRO_LINE = re.compile(r"^\s*RM_IHPSG13_1P_(\d+)x\d+_c2_bm_bist\s+(\\\S+ |\w+)\s*\(", re.M)


class Unreadable(Exception):
    pass


failures = []


def result(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {text}", flush=True)
    if not passed:
        failures.append(text)


def run(command, log, timeout, cwd=PROJECT):
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if done.returncode:
        raise Unreadable(f"{Path(command[0]).name} failed, see {log}")
    return Path(log).read_text(errors="replace")


# MACROS
# TEST.BIST_FAIL: bits 19:16 the delay lines, then for link k bit 20+2k its
# code memory and bit 21+2k its dump memory.
FAIL_BITS = {f"delay line {k}": 16 + k for k in range(LINKS)}
FAIL_BITS.update({f"code memory {k}": 20 + 2 * k for k in range(LINKS)})
FAIL_BITS.update({f"dump memory {k}": 21 + 2 * k for k in range(LINKS)})


def macro_names():
    return list(FAIL_BITS)


def fail_names(bits):
    return [name for name, bit in FAIL_BITS.items() if bits >> bit & 1]


# Every macro instance of both netlists, with the path the bench sees and its
# word count.
def find_macros(top_netlist, link_netlist):
    found = {}
    for words, instance in MACRO_LINE.findall(Path(top_netlist).read_text()):
        stage = re.search(r"g_stage\[(\d)\]", instance)
        if stage:
            found[f"delay line {stage.group(1)}"] = (f"dinard_corr_tb.dut.{instance.strip()}", int(words))
    for words, instance in MACRO_LINE.findall(Path(link_netlist).read_text()):
        memory = re.search(r"u_(code|dump)_mem", instance)
        if not memory:
            continue
        for link in range(LINKS):
            found[f"{memory.group(1)} memory {link}"] = (f"dinard_corr_tb.dut.u_link{link}.{instance.strip()}", int(words))
    if sorted(found) != sorted(macro_names()):
        raise Unreadable(f"the netlists hold {len(found)} known macros, not the {MACROS} expected: {sorted(found)}")
    return found


# MONITOR
# A second top beside the bench. It counts the clk cycles that each macro
# spends with A_BIST_EN high, and prints TEST as first read done after each
# start. A start during which no macro ran counts as refused. Sampling on
# falling edges keeps it clear of the design's own edges.
def write_monitor(path, macros):
    lines = ["module bist_monitor;", "",
             "  bit armed = 1'b0;",
             "  int windows = 0;",
             "  int windows_at_start = 0;", "",
             "  always @(negedge dinard_corr_tb.apb_clk)",
             "    if (dinard_corr_tb.apb_psel && dinard_corr_tb.apb_penable && dinard_corr_tb.apb_pready === 1'b1",
             "        && dinard_corr_tb.apb_paddr == 12'h00c && !dinard_corr_tb.apb_pslverr) begin",
             "      if (dinard_corr_tb.apb_pwrite && dinard_corr_tb.apb_pwdata[0]) begin",
             "        armed = 1'b1;",
             "        windows_at_start = windows;",
             "        $display(\"MONITOR start\");",
             "      end else if (!dinard_corr_tb.apb_pwrite && armed && dinard_corr_tb.apb_prdata[2]",
             "                   && !dinard_corr_tb.apb_prdata[1]) begin",
             "        armed = 1'b0;",
             "        if (windows > windows_at_start)",
             "          $display(\"MONITOR result %h\", dinard_corr_tb.apb_prdata);",
             "        else",
             "          $display(\"MONITOR refused %h\", dinard_corr_tb.apb_prdata);",
             "      end",
             "    end", ""]
    for index, name in enumerate(macro_names()):
        enable = f"{macros[name][0]} .A_BIST_EN"
        lines += [f"  int cycles_{index} = 0;",
                  f"  always @(negedge dinard_corr_tb.clk)",
                  f"    if ({enable} === 1'b1)",
                  f"      cycles_{index}++;",
                  f"    else if (cycles_{index} > 0) begin",
                  f"      $display(\"MONITOR window {index} %0d\", cycles_{index});",
                  f"      windows++;",
                  f"      cycles_{index} = 0;",
                  f"    end", ""]
    lines += ["endmodule", ""]
    path.write_text("\n".join(lines))


# BENCH
# The bench and the kit's SRAM core run unchanged, with the project's fault
# models in place of the SRAM wrappers. The build is kept while its inputs
# stay the same.
def build(args, macros):
    folder = Path(args.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {cells}"],
        folder / "cells.log", 300)
    monitor = folder / "bist_monitor.sv"
    write_monitor(monitor, macros)
    sources = [cells, PROJECT / "tests/own/clock_gates.v", PROJECT / "tb/sram_faults.sv",
               PROJECT / "tests/models/sram_fault.sv", SRAM_CORE, Path(args.top_netlist).resolve(),
               Path(args.link_netlist).resolve(), PROJECT / "tb/dinard_corr_tb.sv", monitor]
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(folder), "-o", "bench", *map(str, sources)]

    stamp = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        stamp.update(Path(source).read_bytes())
    stamp_file = folder / "sources.sha256"
    binary = folder / "bench"
    if binary.exists() and stamp_file.exists() and stamp_file.read_text() == stamp.hexdigest():
        print(f"bench build in {folder} is current")
        return binary
    stamp_file.unlink(missing_ok=True)
    run(command, folder / "build.log", 7200)
    stamp_file.write_text(stamp.hexdigest())
    return binary


def simulate(binary, scratch, root, test):
    log = scratch / f"{test}.log"
    output = run([str(binary), f"+test={test}", "+period_ns=7.518"], log, 3600, cwd=root)
    bench = re.findall(r"^BENCH (PASS|FAIL.*)$", output, re.M)
    if len(bench) != 1:
        raise Unreadable(f"the {test} run gave no bench verdict, see {log}")
    return {"verdict": bench[0],
            "starts": len(re.findall(r"^MONITOR start$", output, re.M)),
            "refused": len(re.findall(r"^MONITOR refused ", output, re.M)),
            "results": [int(value, 16) for value in re.findall(r"^MONITOR result ([0-9a-f]{8})$", output, re.M)],
            "windows": [(int(index), int(cycles))
                        for index, cycles in re.findall(r"^MONITOR window (\d+) (\d+)$", output, re.M)]}


# Each start of the stimulus, with the macro that holds a stuck bit at that
# time (an F line names a site, a bare F clears it). The clean test must pass
# every macro whatever its stimulus holds. A start whose next read of TEST
# expects BIST_REFUSED runs nothing.
def planned_runs(stimulus, injected):
    site = None
    starts = []
    for line in Path(stimulus).read_text().splitlines():
        words = line.split()
        if words[:1] == ["F"] and injected:
            site = words[1] if len(words) > 1 else None
        elif words[:2] == ["W", "00c"] and int(words[2], 16) & 1:
            starts.append([site_name(site), None])
        elif words[:2] in (["R", "00c"], ["P", "00c"]) and starts and starts[-1][1] is None:
            expected, mask = int(words[2], 16), int(words[3], 16)
            starts[-1][1] = bool(expected & mask & 0x8)
    return len(starts), [fault for fault, refused in starts if not refused]


def site_name(site):
    if site is None:
        return None
    stage = re.fullmatch(r"g_stage\[(\d)\]", site)
    if stage:
        return f"delay line {stage.group(1)}"
    memory = re.fullmatch(r"u_link(\d)\.u_(code|dump)_mem", site)
    if memory:
        return f"{memory.group(2)} memory {memory.group(1)}"
    raise Unreadable(f"fault site {site} names no macro")


# JUDGEMENT
def judge(test, macros, seen, starts, faults):
    runs = len(faults)
    if seen["starts"] != starts or len(seen["results"]) != runs:
        result(False, f"{test}: {seen['starts']} starts and {len(seen['results'])} runs seen, "
                      f"{starts} and {runs} expected")
        return
    by_macro = {}
    for index, cycles in seen["windows"]:
        by_macro.setdefault(macro_names()[index], []).append(cycles)
    short = [name for name in macro_names()
             if len(by_macro.get(name, [])) != runs or min(by_macro[name]) < MARCH_OPERATIONS * macros[name][1]]
    result(not short, f"{test}: each of the {MACROS} macros ran March C- {runs} times"
           + (f", {len(short)} did not (first {short[0]})" if short else ""))

    for number, (bits, fault) in enumerate(zip(seen["results"], faults), 1):
        flagged = fail_names(bits)
        result(flagged == ([fault] if fault else []),
               f"{test}: run {number}, {'stuck bit in ' + fault if fault else 'no fault expected'}, BIST_FAIL reads "
               f"{', '.join(flagged) or 'none'} (TEST {bits:08x})")
    result(seen["verdict"] == "PASS", f"{test}: bench {seen['verdict']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/handoff/dinard_corr.v")
    parser.add_argument("--link-netlist", default="build/handoff/corr_link.v")
    parser.add_argument("--scratch", default=str(PROJECT / "build/checks/bist"))
    parser.add_argument("--build", help="folder of the bench build, by default obj under the scratch folder")
    parser.add_argument("--root", default=str(PROJECT), help="folder whose tests/cases the bench reads")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    scratch = Path(args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    args.build = args.build or scratch / "obj"
    root = Path(args.root).resolve()

    try:
        for path in (args.top_netlist, args.link_netlist, CELL_LIB, SRAM_CORE):
            if not Path(path).is_file():
                raise Unreadable(f"missing {path}")
        macros = find_macros(args.top_netlist, args.link_netlist)
        binary = build(args, macros)
        for test in ("bist", "bist_fault"):
            starts, faults = planned_runs(root / f"tests/cases/{test}.stim", test == "bist_fault")
            seen = simulate(binary, scratch, root, test)
            judge(test, macros, seen, starts, faults)
            cycles = sorted({(macros[macro_names()[index]][1], count) for index, count in seen["windows"]})
            print(f"{test}: clk cycles with A_BIST_EN high, "
                  + (", ".join(f"{count} at {words} words" for words, count in cycles) or "none"))
    except (Unreadable, OSError) as error:
        print(f"error: {error}")
        print("CHECK bist_final FAIL unreadable")
        return 1

    print(f"CHECK bist_final {'FAIL' if failures else 'PASS'} {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
