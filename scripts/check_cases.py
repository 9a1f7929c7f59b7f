#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from verilated_bench import PROJECT, Unreadable, build_bench

CASES = PROJECT / "tests/cases"
TROUBLE = re.compile(r"^(%Error|%Fatal|.*Assertion failed)", re.M)


def own_cases(design):
    """Cases in tests/cases that the bench check of the design does not run."""
    benched = {entry.split("=", 1)[1] for entry in design["bench"]["plusargs"]}
    names = {path.stem for path in CASES.glob("*.stim")} | {path.stem for path in CASES.glob("*.res")}
    cases = sorted(names - benched)
    for name in cases:
        for ending in (".stim", ".res"):
            if not (CASES / (name + ending)).exists():
                raise Unreadable(f"missing {CASES / (name + ending)}")
    if not cases:
        raise Unreadable("every case in tests/cases is a bench run, so nothing is left to check")
    return cases


def run(bench, case, period, scratch):
    """The reason a run fails, or None when it passes."""
    log = scratch / f"{case}.log"
    with open(log, "w") as stream:
        done = subprocess.run([str(bench), f"+test={case}", f"+period_ns={period}"],
                              stdout=stream, stderr=subprocess.STDOUT, timeout=600, cwd=PROJECT)
    output = log.read_text()
    verdict = re.findall(r"^BENCH (PASS|FAIL.*)$", output, re.M)
    trouble = TROUBLE.search(output)
    if trouble:
        return trouble.group(0)
    if not verdict:
        return f"no verdict (exit {done.returncode})"
    failing = [line for line in verdict if line != "PASS"]
    if failing:
        return f"BENCH {failing[-1]}"
    if done.returncode:
        return f"exit {done.returncode} after BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scratch", default=str(PROJECT / "build/checks/cases"))
    args = parser.parse_args()
    scratch = Path(args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)

    failed = []
    try:
        design = json.loads((PROJECT / "designs/dinard_corr.json").read_text())
        period = design["clocks"][0]["period_ns"]
        cases = own_cases(design)
        bench = build_bench(design, scratch)
        for case in cases:
            reason = run(bench, case, period, scratch)
            if reason:
                failed.append(case)
                print(f"FAIL {case}: {reason}, see {scratch / (case + '.log')}")
            else:
                print(f"{case}: BENCH PASS")
    except (Unreadable, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print("CHECK cases FAIL unreadable")
        return 1

    print(f"CHECK cases {'FAIL' if failed else 'PASS'} {len(failed)}_of_{len(cases)}_runs_failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
