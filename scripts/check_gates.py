#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from verilated_bench import PROJECT, Unreadable, build_bench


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
        bench = build_bench(design, scratch, "dinard_corr_gate_tb", [PROJECT / "tests/own/dinard_corr_gate_tb.sv"])

        # RUNS
        failed = []
        for run in runs:
            log = scratch / f"{run}.log"
            with open(log, "w") as stream:
                subprocess.run([str(bench), f"+test={run}", "+period_ns=7.518", *args.plusargs],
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
