#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MODELS = [PROJECT / "tests/models/sram_fault.sv", KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          PROJECT / "tests/own/clock_gates.v"]


class Unreadable(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--scratch", default=str(PROJECT / "build/checks/gates"))
    args = parser.parse_args()
    scratch = Path(args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    design = json.loads((PROJECT / "designs/dinard_corr.json").read_text())
    runs = [entry.split("=", 1)[1] for entry in design["bench"]["plusargs"]]

    # BUILD
    # The project bench runs unchanged inside dinard_corr_gate_tb, which
    # reaches into dut for the gated clocks.
    try:
        files = [PROJECT / "tb/sram_faults.sv", *MODELS, *(PROJECT / name for name in design["files"]),
                 PROJECT / "tb/dinard_corr_tb.sv", PROJECT / "tests/own/dinard_corr_gate_tb.sv"]
        missing = [str(path) for path in files if not path.exists()]
        if missing:
            raise Unreadable(f"missing {', '.join(missing)}")
        command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-DFUNCTIONAL", "-DUNIT_DELAY=", "--timescale", "1ns/1ps", "--top-module", "dinard_corr_gate_tb",
                   "--Mdir", str(scratch / "obj"), "-o", "bench", *map(str, files)]
        with open(scratch / "build.log", "w") as stream:
            built = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=1800, cwd=PROJECT)
        if built.returncode:
            raise Unreadable(f"verilator failed, see {scratch / 'build.log'}")

        # RUNS
        failed = []
        for run in runs:
            log = scratch / f"{run}.log"
            with open(log, "w") as stream:
                subprocess.run([str(scratch / "obj/bench"), f"+test={run}", "+period_ns=7.518", *args.plusargs],
                               stdout=stream, stderr=subprocess.STDOUT, timeout=600, cwd=PROJECT)
            output = log.read_text()
            verdict = re.findall(r"^BENCH (PASS|FAIL.*)$", output, re.M)
            if not verdict:
                raise Unreadable(f"run {run} gave no verdict, see {log}")
            print(f"{run}: BENCH {verdict[-1]}")
            if verdict[-1] != "PASS":
                failed.append(run)
    except (Unreadable, OSError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print(f"CHECK gates FAIL unreadable 0_runs_failed")
        return 1

    # JUDGEMENT
    print(f"CHECK gates {'FAIL' if failed else 'PASS'} {len(failed)}_runs_failed 0_runs_failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
