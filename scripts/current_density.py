#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

PEAK_SCALE = 1.25
LIMIT_SHARE = 0.70
TECH_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Supply wires, vias and instance pins of the database, in database units.
# Pin shapes are written once per master and placed in Python.
GEOMETRY_TCL = r"""
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set out [open $::env(DENSITY_GEOMETRY) w]
puts $out "units [$block getDbUnitsPerMicron]"
set masters [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    dict set masters [$master getName] $master
    set box [$iterm getBBox]
    puts $out "iterm $name [$master getName] [[$iterm getMTerm] getName] [$inst getOrient] [$inst getOrigin] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      if {![$box isVia]} {
        puts $out "wire $name [[$box getTechLayer] getName] $corners"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      set cuts 0
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} {
          incr cuts
          set cut [[$shape getTechLayer] getName]
        }
      }
      puts $out "via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut $cuts $corners"
    }
  }
}
dict for {name master} $masters {
  puts $out "master $name [$master getType]"
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box isVia]} {
          puts $out "shape $name [$mterm getName] via"
          continue
        }
        puts $out "shape $name [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $out
"""

# Point (x, y) of a master turned by an OpenDB orientation, before the shift
# to the instance's origin.
ORIENTATIONS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
}


class Unreadable(Exception):
    pass


# LIMITS
def lef_limits(path):
    limits, layer = {}, None
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if match := re.match(r"LAYER\s+(\S+)", line):
            layer = match.group(1)
        elif match := re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line):
            limits[layer] = float(match.group(1))
        elif line.startswith("DCCURRENTDENSITY"):
            raise Unreadable(f"{path}: DCCURRENTDENSITY of {layer} not understood: {line}")
        if re.match(r"TEMPERATURE|PROPERTY\s+\S*TEMP", line, re.I):
            print(f"note: {path} gives a temperature: {line}")
    if not limits:
        raise Unreadable(f"{path} has no DCCURRENTDENSITY")
    return limits


# GEOMETRY
def intersects(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


class Boxes:
    """Boxes filed by 20 um tiles, for finding those at a point or over a box."""

    TILE = 20000

    def __init__(self):
        self.tiles = {}

    def add(self, box, payload=None):
        for x in range(box[0] // self.TILE, box[2] // self.TILE + 1):
            for y in range(box[1] // self.TILE, box[3] // self.TILE + 1):
                self.tiles.setdefault((x, y), []).append((box, payload))

    def over(self, area):
        found = {}
        for x in range(area[0] // self.TILE, area[2] // self.TILE + 1):
            for y in range(area[1] // self.TILE, area[3] // self.TILE + 1):
                for box, payload in self.tiles.get((x, y), []):
                    if intersects(box, area):
                        found[(box, id(payload))] = (box, payload)
        return list(found.values())

    def under(self, point):
        return self.over(point + point)


def place(box, orientation, origin):
    turn = ORIENTATIONS[orientation]
    corners = [turn(box[0], box[1]), turn(box[2], box[3])]
    xs, ys = sorted(x for x, _ in corners), sorted(y for _, y in corners)
    return (xs[0] + origin[0], ys[0] + origin[1], xs[1] + origin[0], ys[1] + origin[1])


def geometry(odb, scratch):
    dump = scratch / "geometry.txt"
    environment = dict(os.environ, DENSITY_ODB=str(odb), DENSITY_GEOMETRY=str(dump))
    script = scratch / "geometry.tcl"
    script.write_text(GEOMETRY_TCL)
    try:
        done = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], env=environment,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"openroad did not finish reading {odb} in 30 minutes")
    if done.returncode or not dump.exists():
        raise Unreadable(f"openroad could not read {odb}: {done.stdout[-400:]}")

    units, wires, pins, vias, terms, shapes, kinds = None, {}, {}, {}, [], {}, {}
    for line in dump.read_text().splitlines():
        kind, *fields = line.split()
        if kind == "units":
            units = int(fields[0])
        elif kind == "wire":
            net, layer, *box = fields
            wires.setdefault((net, layer), Boxes()).add(tuple(map(int, box)), "stripe")
        elif kind == "via":
            net, bottom, top, cut, cuts, *box = fields
            box = tuple(map(int, box))
            array = {"cut": cut, "cuts": int(cuts), "box": box, "amperes": 0.0, "segments": 0}
            for key in ((net, bottom, top), (net, top, bottom)):
                vias.setdefault(key, Boxes()).add(box, array)
        elif kind == "iterm":
            terms.append(fields)
        elif kind == "master":
            kinds[fields[0]] = fields[1]
        elif kind == "shape":
            if fields[2] == "via":
                raise Unreadable(f"supply pin {fields[1]} of {fields[0]} holds a via, which the check cannot place")
            master, pin, layer, *box = fields
            shapes.setdefault((master, pin), []).append((layer, tuple(map(int, box))))
    if not units or not wires:
        raise Unreadable(f"{odb} holds no supply wires")

    # A block with supply pins on the top metals is a hardened partition. Its
    # pins are its TopMetal1 straps, so they are judged as stripes. The
    # SRAMs have their pins on Metal4, where the solver only runs inside them.
    partitions = {master for (master, _), boxes in shapes.items()
                  if kinds.get(master) == "BLOCK" and any(layer.startswith("TopMetal") for layer, _ in boxes)}
    placed = {master: set() for master in partitions}
    for net, master, pin, orientation, x, y, *bbox in terms:
        origin = (int(x), int(y))
        if orientation not in ORIENTATIONS:
            raise Unreadable(f"an instance of {master} has the orientation {orientation}")
        boxes = [(layer, place(box, orientation, origin)) for layer, box in shapes.get((master, pin), [])]
        if not boxes:
            continue
        outline = (min(b[0] for _, b in boxes), min(b[1] for _, b in boxes),
                   max(b[2] for _, b in boxes), max(b[3] for _, b in boxes))
        if outline != tuple(map(int, bbox)):
            raise Unreadable(f"pin {pin} of {master} at {x},{y} {orientation} is placed at {outline}, "
                             f"the database has it at {tuple(map(int, bbox))}")
        target, tag = (wires, "partition") if master in partitions else (pins, None)
        for layer, box in boxes:
            target.setdefault((net, layer), Boxes()).add(box, tag)
        if master in partitions:
            placed[master].add(origin)
    return units, wires, pins, vias, placed


# SEGMENTS
# A segment on one layer takes the width across its direction of the stripe
# it runs along, the narrower at its two nodes. The solver runs as many
# resistors through a via array as it has nodes there, so their currents
# are summed per array and judged against all of its cuts. The solver also
# joins rails to cell pins and runs inside cell and SRAM supply pins: those
# segments are counted and left out, as they are no stripe or via.
def stripe_width(first, second, stripes):
    horizontal = abs(second[0] - first[0]) > abs(second[1] - first[1])
    widths, partition = [], False
    for node, other in ((first, second), (second, first)):
        best = None
        for box, tag in stripes.under(node) if stripes else []:
            along, across = (box[2] - box[0], box[3] - box[1]) if horizontal else (box[3] - box[1], box[2] - box[0])
            if along >= across or (box[0] <= other[0] <= box[2] and box[1] <= other[1] <= box[3]):
                if best is None or across > best:
                    best = across
                partition |= tag == "partition"
        widths.append(best)
    return (None if None in widths else min(widths)), partition


def judge_net(net, path, units, layout):
    wires, pins, vias, limits = layout
    stripes, lost = {}, []
    counts = {"segments": 0, "left_out": 0, "partition": 0}
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or header[-1].strip() != "Current":
            raise Unreadable(f"{path} has no Current column")
        for number, row in enumerate(rows, 2):
            try:
                first_layer, second_layer = row[0], row[3]
                first = tuple(round(float(value) * units) for value in row[1:3])
                second = tuple(round(float(value) * units) for value in row[4:6])
                amperes = abs(float(row[6]))
            except (IndexError, ValueError):
                raise Unreadable(f"{path} line {number} not understood: {row}")
            counts["segments"] += 1
            on_pin = [bool(pins.get((net, layer)) and pins[(net, layer)].under(node))
                      for layer, node in ((first_layer, first), (second_layer, second))]

            if first_layer == second_layer:
                width, partition = stripe_width(first, second, wires.get((net, first_layer)))
                if width is None and all(on_pin):
                    counts["left_out"] += 1
                elif width is None:
                    on_stripe = [bool(wires.get((net, first_layer)) and wires[(net, first_layer)].under(node))
                                 for node in (first, second)]
                    if all(stripe or pin for stripe, pin in zip(on_stripe, on_pin)) and any(on_pin):
                        counts["left_out"] += 1
                    else:
                        lost.append((amperes, f"{first_layer} segment {row[1]},{row[2]} to {row[4]},{row[5]}"))
                else:
                    if first_layer not in limits:
                        raise Unreadable(f"the technology LEF gives {first_layer} no DCCURRENTDENSITY")
                    counts["partition"] += partition
                    key = (first_layer, "partition strap" if partition else "stripe")
                    share = PEAK_SCALE * amperes * 1e3 / (limits[first_layer] * width / units)
                    if share > stripes.get(key, (0,))[0]:
                        stripes[key] = (share, amperes, f"{width / units:g} um wide at {row[1]},{row[2]}")
                continue

            area = (min(first[0], second[0]), min(first[1], second[1]),
                    max(first[0], second[0]), max(first[1], second[1]))
            arrays = vias.get((net, first_layer, second_layer))
            found = arrays.over(area) if arrays else []
            if not found and all(on_pin):
                counts["left_out"] += 1
            elif not found:
                lost.append((amperes, f"{first_layer}-{second_layer} via {row[1]},{row[2]} to {row[4]},{row[5]}"))
            else:
                middle = ((first[0] + second[0]) / 2, (first[1] + second[1]) / 2)
                _, array = min(found, key=lambda item: abs((item[0][0] + item[0][2]) / 2 - middle[0])
                               + abs((item[0][1] + item[0][3]) / 2 - middle[1]))
                array["amperes"] += amperes
                array["segments"] += 1

    if not counts["segments"]:
        raise Unreadable(f"{path} holds no segment")

    arrays = {id(array): array for key, boxes in vias.items() if key[0] == net
              for tile in boxes.tiles.values() for _, array in tile}
    cuts, idle = {}, 0
    for array in arrays.values():
        if not array["segments"]:
            idle += 1
            continue
        if array["cut"] not in limits:
            raise Unreadable(f"the technology LEF gives {array['cut']} no DCCURRENTDENSITY")
        share = PEAK_SCALE * array["amperes"] * 1e3 / (limits[array["cut"]] * array["cuts"])
        key = (array["cut"], "via")
        if share > cuts.get(key, (0,))[0]:
            x, y = ((array["box"][0] + array["box"][2]) / 2 / units, (array["box"][1] + array["box"][3]) / 2 / units)
            where = f"array of {array['cuts']} cuts at {x:.2f},{y:.2f}, {array['segments']} solver resistors"
            cuts[key] = (share, array["amperes"], where)
    if not stripes and not cuts:
        raise Unreadable(f"{path} holds no segment on the grid")
    counts["idle_arrays"] = idle
    return {**stripes, **cuts}, counts, lost


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", default="build/signoff/dinard_corr/ir", help="signoff's ir folder")
    parser.add_argument("--odb", default="build/dinard_corr/final/final.odb")
    parser.add_argument("--lef", default=str(TECH_LEF))
    parser.add_argument("--scratch", default=str(PROJECT / "build/checks/density"))
    args = parser.parse_args()

    try:
        limits = lef_limits(args.lef)
        print("note: the technology LEF states no temperature for DCCURRENTDENSITY, so its values are taken as the 125 C limits")
        files = sorted(Path(args.ir).glob("*.current.csv"))
        if not files:
            raise Unreadable(f"{args.ir} holds no *.current.csv")
        Path(args.scratch).mkdir(parents=True, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=args.scratch) as scratch:
            units, wires, pins, vias, placed = geometry(Path(args.odb).resolve(), Path(scratch))
        for master, origins in placed.items():
            print(f"note: the supply pins of {len(origins)} {master} instances are judged as stripes")
        supply_nets = {net for net, _ in wires}
        nets = {path.name.removesuffix(".current.csv"): path for path in files}
        if missing := supply_nets - nets.keys():
            raise Unreadable(f"no current file for {', '.join(sorted(missing))}")
        results = {net: judge_net(net, path, units, (wires, pins, vias, limits)) for net, path in nets.items()}
    except (Unreadable, OSError) as error:
        print(f"error: {error}")
        print(f"CHECK current_density FAIL unreadable {LIMIT_SHARE:.0%}")
        return 1

    # JUDGEMENT
    faults, worst_share = [], 0.0
    for net, (worst, counts, lost) in sorted(results.items()):
        print(f"{net}: {counts['segments']} segments, {counts['left_out']} in or to cell and SRAM pins left out, "
              f"{counts['partition']} on partition straps, {counts['idle_arrays']} via arrays without current")
        for layer, kind in sorted(worst, key=lambda key: (LAYERS.index(key[0]), key[1])):
            share, amperes, where = worst[(layer, kind)]
            print(f"  {layer:<10} {kind:<15} {share:6.1%} of the DC limit at 1.25 x peak, "
                  f"{amperes * 1e3:.3g} mA, {where}")
            worst_share = max(worst_share, share)
        if lost:
            amperes, where = max(lost)
            faults.append(f"{net}: {len(lost)} segments lie on no supply wire or via of the database, "
                          f"the largest with {amperes * 1e3:.3g} mA ({where})")
    if worst_share > LIMIT_SHARE:
        faults.append(f"the worst segment takes {worst_share:.1%} of the DC limit, over {LIMIT_SHARE:.0%}")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"CHECK current_density {'FAIL' if faults else 'PASS'} {worst_share:.1%} {LIMIT_SHARE:.0%}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
