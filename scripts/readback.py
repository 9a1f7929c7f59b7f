#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    db = None

PROJECT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
LEVELS = ("dinard_corr", "corr_link")
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SUPPLY_LAYER = {"dinard_corr": "TopMetal2", "corr_link": "TopMetal1"}
PARTITIONS = 4
TOLERANCE_NS = 0.150                            # 2% of the 7.518 ns period
SESSIONS = 3

READS = [
    "GDS of both levels with klayout: top cell, outline, pin labels; in the top, the placed corr_link cells",
    "LEF abstract of both levels with OpenROAD read_lef: size, pins and their shapes, supply pins",
    "netlist of each level with its SPEF per corner in OpenSTA, every loaded net annotated",
    "the partition's Liberty per corner, as the top's model of u_link0 to u_link3",
    "SDC per mode of each level, with any warning taken as a failure",
    "the worst setup and hold slack of every mode and corner, against the sign-off report",
    "hashes of the GDS, the partition's LEF and Liberty and the SPEF, against what sign-off read",
]
NOT_READ = [
    "GDS geometry beyond labels and cells (sign-off's DRC and LVS judge it)",
    "LEF obstructions beyond the layers they cover",
    "total negative slack, design rules (slew, capacitance, fanout), pulse width and clock checks",
    "the partition's Liberty against the partition's own timing",
    "the kit's standard-cell and SRAM views, which the hand-off does not carry",
]


class Unreadable(Exception):
    pass


failures = []


def result(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {text}", flush=True)
    if not passed:
        failures.append(text)


def run(command, log, timeout, environment=None):
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=PROJECT, env=environment)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{command[0]} timed out after {timeout} s, see {log}")
    output = Path(log).read_text(errors="replace")
    errors = re.findall(r"^error: (.*)$", output, re.M)
    if done.returncode or errors:
        reason = errors[-1] if errors else f"{command[0]} exited with {done.returncode}"
        raise Unreadable(f"{reason}, see {log}")
    return output


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# SIGN-OFF REPORTS
def load_report(folder):
    path = Path(folder, "report.json")
    try:
        report = json.loads(path.read_text())
        return report["figures"], report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


# SIGNED-OFF FILES
# The hand-off copies must be the files sign-off read. Its report keeps a
# hash of each input under its path from the project's root.
def signed_off(handoff, inputs, signoff):
    copies = [("dinard_corr.gds", "dinard_corr", "dinard_corr/final/final.gds"),
              ("corr_link.gds", "corr_link", "corr_link/final/final.gds"),
              ("corr_link.lef", "dinard_corr", "corr_link/views/corr_link.lef")]
    copies += [(f"corr_link_{corner}.lib", "dinard_corr", f"corr_link/views/corr_link_{corner}.lib")
               for corner in CORNERS]
    for name, level, key in copies:
        recorded = [value for path, value in inputs[level].items() if path == key or path.endswith("/" + key)]
        try:
            if len(recorded) != 1:
                raise Unreadable(f"the {level} report names {len(recorded)} inputs {key}")
            found = digest(handoff / name)
        except (Unreadable, OSError) as error:
            result(False, f"signed-off {name} unreadable: {error}")
            continue
        result(found == recorded[0], f"signed-off {name}: {'same' if found == recorded[0] else 'differs from'} "
                                     f"{level} sign-off's {key}")

    for level in LEVELS:
        for corner, full in CORNERS.items():
            name = f"{level}_{corner}.spef"
            try:
                same = digest(handoff / name) == digest(Path(signoff[level], "parasitics", f"{full}.spef"))
            except OSError as error:
                result(False, f"signed-off {name} unreadable: {error}")
                continue
            result(same, f"signed-off {name}: {'same as' if same else 'differs from'} {level} sign-off's {full}.spef")


# TIMING
# One OpenSTA session for each level, mode and corner.
def timing_session(handoff, scratch, level, mode, corner):
    environment = dict(os.environ, DESIGN_NAME=level, MODE=mode, CORNER=corner, HANDOFF=str(handoff))
    log = scratch / f"timing_{level}_{mode}_{corner}.log"
    output = run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1",
                  str(PROJECT / "scripts/readback_timing.tcl")], log, 1800, environment)
    slacks = dict(re.findall(r"^SLACK (setup|hold) (\S+)$", output, re.M))
    if set(slacks) != {"setup", "hold"}:
        raise Unreadable(f"no slack in {log}")
    return {check: float(value) for check, value in slacks.items()}


def timing(handoff, scratch, figures):
    jobs = [(level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(SESSIONS) as pool:
        sessions = {job: pool.submit(timing_session, handoff, scratch, *job) for job in jobs}
    for (level, mode, corner), session in sessions.items():
        try:
            read = session.result()
        except (Unreadable, OSError) as error:
            for check in ("setup", "hold"):
                result(False, f"timing {level} {mode} {corner} {check} unreadable: {error}")
            continue
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            if key not in figures[level]:
                result(False, f"timing {level} {mode} {corner} {check} unreadable: no {key} in the report")
                continue
            recorded = figures[level][key]
            result(abs(read[check] - recorded) <= TOLERANCE_NS,
                   f"timing {level} {mode} {corner} {check} {read[check]:.4f} ns read, {recorded:.4f} ns "
                   f"signed off, tolerance {TOLERANCE_NS:.3f} ns")


# ABSTRACT
def abstract(handoff, scratch, level):
    environment = dict(os.environ, DESIGN_NAME=level, LEF=str(handoff / f"{level}.lef"))
    output = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                  str(PROJECT / "scripts/readback_pins.tcl")], scratch / f"lef_{level}.log", 600, environment)
    size = re.search(r"^SIZE (\d+) (\d+)$", output, re.M)
    units = re.search(r"^UNITS (\d+)$", output, re.M)
    if not size or not units:
        raise Unreadable(f"no size in {scratch}/lef_{level}.log")
    pins = {}
    for name, use, layer, *box in re.findall(r"^PIN (\{[^}]*\}|\S+) (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$",
                                             output, re.M):
        pin = pins.setdefault(name.strip("{}"), {"use": use, "boxes": []})
        pin["boxes"].append((layer, *map(int, box)))
    if not pins:
        raise Unreadable(f"{level}.lef has no pins")
    return int(units.group(1)), (int(size.group(1)), int(size.group(2))), pins


# LAYOUT
def text_layers():
    layers = {}
    for line in (PLATFORM / "sg13g2.map").read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            layers[(int(words[2]), int(words[3]))] = words[1][:-4]
    if not layers:
        raise Unreadable(f"no pin text layers in {PLATFORM / 'sg13g2.map'}")
    return layers


def layout(handoff, level):
    if db is None:
        raise Unreadable(f"{sys.executable} has no klayout module")
    path = handoff / f"{level}.gds"
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    gds = db.Layout()
    try:
        gds.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"klayout cannot read {path}: {error}")
    tops = gds.top_cells()
    if len(tops) != 1 or tops[0].name != level:
        raise Unreadable(f"{path} has top cells {[cell.name for cell in tops]}, not {level} alone")
    return gds, tops[0]


def labels_of(gds, cell, layers):
    found = []
    for index in gds.layer_indexes():
        info = gds.get_info(index)
        layer = layers.get((info.layer, info.datatype))
        if layer is None:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            found.append((text.string, layer, text.x, text.y))
    return found


def pins_and_labels(handoff, scratch, level, layers):
    units, size, pins = abstract(handoff, scratch, level)
    gds, cell = layout(handoff, level)
    scale = gds.dbu * units

    box = cell.bbox()
    outline = (round(box.width() * scale), round(box.height() * scale))
    result(box.left == 0 and box.bottom == 0 and outline == size,
           f"outline {level}: abstract {size[0] / units:.2f} x {size[1] / units:.2f} um, "
           f"GDS {outline[0] / units:.2f} x {outline[1] / units:.2f} um")

    labels = labels_of(gds, cell, layers)
    named = {text for text, *_ in labels}
    unlabelled = sorted(set(pins) - named)
    stray = sorted(named - set(pins))
    misplaced = []
    for text, layer, x, y in labels:
        if text not in pins:
            continue
        x, y = round(x * scale), round(y * scale)
        if not any(shape == layer and left <= x <= right and bottom <= y <= top
                   for shape, left, bottom, right, top in pins[text]["boxes"]):
            misplaced.append(text)
    detail = f"{len(pins)} abstract pins, {len(labels)} GDS labels"
    if unlabelled or stray or misplaced:
        parts = [f"{len(group)} {what} (first {group[0]})" for group, what in
                 ((unlabelled, "pins without a label"), (stray, "labels without a pin"),
                  (misplaced, "labels off their pin's shape")) if group]
        result(False, f"pins {level}: {detail}, {', '.join(parts)}")
    else:
        result(True, f"pins {level}: {detail}, each label on its pin's layer and shape")

    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    layers_used = sorted({box[0] for pin in supply.values() for box in pin["boxes"]})
    expected = SUPPLY_LAYER[level]
    result(sorted(supply) == ["VDD", "VSS"] and layers_used == [expected],
           f"supply {level}: pins {', '.join(sorted(supply)) or 'none'} on {', '.join(layers_used) or 'no layer'}, "
           f"{expected} expected")

    if level == "dinard_corr":
        merged(gds, cell, handoff)


# The top's GDS must hold the partition's own layout, placed four times.
def merged(gds, cell, handoff):
    partition, _ = layout(handoff, "corr_link")
    source = partition.top_cells()[0]
    inside = gds.cell("corr_link")
    placed = sum(1 for instance in cell.each_inst() if instance.cell.name == "corr_link")

    def contents(layout_of, of):
        shapes = {}
        for index in layout_of.layer_indexes():
            count = of.shapes(index).size()
            if count:
                shapes[str(layout_of.get_info(index))] = count
        return of.child_instances(), shapes

    same = inside is not None and contents(gds, inside) == contents(partition, source)
    instances, shapes = contents(partition, source)
    result(placed == PARTITIONS and same,
           f"merge dinard_corr: {placed} corr_link placed, {'the same' if same else 'not the same'} "
           f"{instances} instances and {sum(shapes.values())} shapes as corr_link.gds")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--top-signoff", default="build/signoff/dinard_corr")
    parser.add_argument("--link-signoff", default="build/signoff/corr_link")
    parser.add_argument("--scratch", default=str(PROJECT / "build/checks/readback"))
    args = parser.parse_args()
    handoff = Path(args.handoff).resolve()
    scratch = Path(args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    signoff = {"dinard_corr": Path(args.top_signoff), "corr_link": Path(args.link_signoff)}

    try:
        reports = {level: load_report(folder) for level, folder in signoff.items()}
    except Unreadable as error:
        print(f"error: {error}")
        print("CHECK readback FAIL unreadable")
        return 1
    figures = {level: report[0] for level, report in reports.items()}
    inputs = {level: report[1] for level, report in reports.items()}

    signed_off(handoff, inputs, signoff)
    timing(handoff, scratch, figures)
    try:
        layers = text_layers()
    except (Unreadable, OSError) as error:
        layers = None
        result(False, f"pins unreadable: {error}")
    for level in LEVELS:
        if layers is None:
            break
        try:
            pins_and_labels(handoff, scratch, level, layers)
        except (Unreadable, OSError) as error:
            result(False, f"pins {level} unreadable: {error}")

    print("reads:")
    for line in READS:
        print(f"  {line}")
    print("does not read:")
    for line in NOT_READ:
        print(f"  {line}")
    print(f"CHECK readback {'FAIL' if failures else 'PASS'} {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
