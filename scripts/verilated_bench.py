import os
import subprocess
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MODELS = [PROJECT / "tests/models/sram_fault.sv", KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          PROJECT / "tests/own/clock_gates.v"]


class Unreadable(Exception):
    pass


def build_bench(design, scratch, top="dinard_corr_tb", wrappers=()):
    """The project bench on the RTL of design, as scratch/obj/bench."""
    files = [PROJECT / "tb/sram_faults.sv", *MODELS, *(PROJECT / name for name in design["files"]),
             PROJECT / "tb/dinard_corr_tb.sv", *wrappers]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise Unreadable(f"missing {', '.join(missing)}")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--timescale", "1ns/1ps", "--top-module", top,
               "--Mdir", str(scratch / "obj"), "-o", "bench", *map(str, files)]
    with open(scratch / "build.log", "w") as stream:
        built = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=1800, cwd=PROJECT)
    if built.returncode:
        raise Unreadable(f"verilator failed, see {scratch / 'build.log'}")
    return scratch / "obj/bench"
