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
SRAM_MODELS = [KIT / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("256x64", "64x64", "256x32")]
SRAM_MODELS.append(KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")


class Unreadable(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(PROJECT / "rtl"), help="folder that stands in for rtl/")
    parser.add_argument("--scratch", default=str(PROJECT / "build/checks/cancel_rise"))
    args = parser.parse_args()
    scratch = Path(args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    rtl = Path(args.rtl).resolve()

    try:
        # BUILD
        design = json.loads((PROJECT / "designs/corr_link.json").read_text())
        files = [rtl / Path(name).relative_to("rtl") for name in design["files"]]
        files += [PROJECT / "tests/own/cancel_rise_tb.sv", PROJECT / "tests/own/clock_gates.v", *SRAM_MODELS]
        missing = [str(path) for path in files if not path.exists()]
        if missing:
            raise Unreadable(f"missing {', '.join(missing)}")
        simulation = scratch / "cancel_rise.vvp"
        command = ["iverilog", "-g2012", "-o", str(simulation), "-s", "cancel_rise_tb", *map(str, files)]
        built = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
        if built.returncode:
            raise Unreadable(f"iverilog failed: {built.stdout[-600:]}")

        # RUN
        log = scratch / "cancel_rise.log"
        with open(log, "w") as stream:
            ran = subprocess.run(["vvp", "-n", str(simulation)], stdout=stream, stderr=subprocess.STDOUT,
                                 timeout=1800, cwd=PROJECT)
        output = log.read_text()
        verdict = re.findall(r"^CANCEL_RISE (PASS|FAIL)(.*)$", output, re.M)
        if ran.returncode or not verdict:
            raise Unreadable(f"the run gave no verdict, see {log}")
    except (Unreadable, OSError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print("CHECK cancel_rise FAIL unreadable")
        return 1

    # JUDGEMENT
    # Icarus reports a failed design assertion as an ERROR line and carries
    # on, so such a line fails the check.
    for line in re.findall(r"^(?:offset|FAIL) .*$", output, re.M):
        print(line)
    assertions = re.findall(r"^ERROR: (.*)$", output, re.M)
    for line in assertions[:10]:
        print(f"FAIL assertion at {line.strip()}")
    passed = verdict[-1][0] == "PASS" and not assertions
    print(f"CANCEL_RISE {verdict[-1][0]}{verdict[-1][1]}")
    print(f"CHECK cancel_rise {'PASS' if passed else 'FAIL'} {len(assertions)}_assertions")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
