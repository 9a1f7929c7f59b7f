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
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]


class Unreadable(Exception):
    pass


# The kit's zero-delay flops lose bits behind a clock tree, since a flop late
# in the tree sees its neighbour's new Q. A copy with 100 ps on every
# sequential Q keeps the netlist run in step with the RTL.
def delayed_cells(scratch):
    text = CELL_MODELS[0].read_text()
    delayed, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,\s*int_fwire_(IQN?)\s*\)", r"buf #(0.1) (\1, int_fwire_\2)", text)
    if not count:
        raise Unreadable(f"{CELL_MODELS[0]} has no sequential output to delay")
    path = scratch / "sg13g2_stdcell_delayed.v"
    path.write_text("`timescale 1ns/1ps\n" + delayed)
    return [path, CELL_MODELS[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="*", help="final netlists of the top and corr_link; the RTL without")
    parser.add_argument("--samples", type=int, default=1500)
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--scratch", default=str(PROJECT / "build/checks/xprop"))
    args = parser.parse_args()
    scratch = Path(args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    source = "netlist" if args.netlist is not None else "rtl"

    try:
        if source == "rtl":
            design = json.loads((PROJECT / "designs/dinard_corr.json").read_text())
            files = [PROJECT / name for name in design["files"]] + CELL_MODELS
        else:
            files = [Path(name).resolve() for name in args.netlist] + delayed_cells(scratch)
        missing = [str(path) for path in files if not path.exists()]
        if missing or not files:
            raise Unreadable(f"missing {', '.join(missing) or 'netlists'}")

        simulation = scratch / f"{source}.vvp"
        log = scratch / f"{source}.log"
        command = ["iverilog", "-g2012", "-o", str(simulation), "-s", "xprop_tb",
                   str(PROJECT / "tests/own/xprop_tb.sv")] + [str(path) for path in files + SRAM_MODELS]
        built = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
        if built.returncode:
            raise Unreadable(f"iverilog failed: {built.stdout[-600:]}")
        with open(log, "w") as stream:
            ran = subprocess.run(["vvp", "-n", str(simulation), f"+samples={args.samples}", *args.plusargs],
                                 stdout=stream, stderr=subprocess.STDOUT, timeout=7200, cwd=PROJECT)
        output = log.read_text()
        for line in re.findall(r"^UNKNOWN .*$", output, re.M):
            print(line)
        done = re.search(r"^XPROP DONE (\d+) samples, (\d+) cycles checked, (\d+) unknown$", output, re.M)
        if ran.returncode or not done:
            stopped = re.findall(r"^XPROP .*$", output, re.M)
            raise Unreadable(f"the run did not finish ({'; '.join(stopped) or 'no result line'}), see {log}")
    except (Unreadable, OSError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print(f"CHECK xprop FAIL unreadable 0_unknown")
        return 1

    # JUDGEMENT
    samples, cycles, unknowns = map(int, done.groups())
    print(f"{source}: {samples} samples, {cycles} clk cycles checked from 12 cycles into reset")
    passed = unknowns == 0 and samples > 0 and cycles > 0
    print(f"CHECK xprop {'PASS' if passed else 'FAIL'} {unknowns}_unknown 0_unknown")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
