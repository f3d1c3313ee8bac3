#!/usr/bin/env python3
"""Abstract LEF of a level against the pins and outline of its routed database."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("pins", help="outline and pin shapes written by scripts/handoff_db.tcl")
parser.add_argument("table", help="pin list to write")
parser.add_argument("--obstruct", nargs="+", required=True, help="layers that must carry obstructions")
parser.add_argument("--whole-outline", action="store_true", help="each obstruction covers the outline")
args = parser.parse_args()
TOLERANCE = 0.005
failures = []

# Database side
die = None
database = {}
with open(args.pins) as file:
    for line in file:
        words = line.split()
        if words[0] == "die":
            die = [float(value) for value in words[1:5]]
        elif words[0] == "pin":
            name, direction, use, layer = words[1:5]
            pin = database.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            pin["shapes"].append((layer, tuple(float(value) for value in words[5:9])))
        else:
            sys.exit(f"FAIL {args.pins}: unparsed line: {line.strip()}")
if die is None or not database:
    sys.exit(f"FAIL {args.pins}: no outline or no pins")

# LEF side
text = open(args.lef).read()
macros = re.findall(r"^MACRO (\S+)", text, re.M)
if len(macros) != 1:
    sys.exit(f"FAIL {args.lef}: {len(macros)} macros, 1 expected")
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", text, re.M)
if not size:
    sys.exit(f"FAIL {args.lef}: no SIZE")
if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
    failures.append(f"origin {origin.group(1)} {origin.group(2)}, not 0 0")
width, height = float(size.group(1)), float(size.group(2))
if abs(width - (die[2] - die[0])) > TOLERANCE or abs(height - (die[3] - die[1])) > TOLERANCE:
    failures.append(f"SIZE {width} BY {height}, database outline {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f}")

abstract = {}
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    name, body = match.group(1), match.group(2)
    direction = re.search(r"DIRECTION (\w+) ;", body)
    use = re.search(r"USE (\w+) ;", body)
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    abstract[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

obstructions = {}
block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if block:
    layer = None
    for line in block.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))


def same(first, second):
    return first[0] == second[0] and all(abs(a - b) <= TOLERANCE for a, b in zip(first[1], second[1]))


def side(box):
    sides = []
    if abs(box[1] - die[1]) <= TOLERANCE:
        sides.append("south")
    if abs(box[3] - die[3]) <= TOLERANCE:
        sides.append("north")
    if abs(box[0] - die[0]) <= TOLERANCE:
        sides.append("west")
    if abs(box[2] - die[2]) <= TOLERANCE:
        sides.append("east")
    return sides


# Pins, their layers and sides
for name in sorted(set(database) - set(abstract)):
    failures.append(f"pin {name} missing from the abstract")
for name in sorted(set(abstract) - set(database)):
    failures.append(f"pin {name} not in the database")
rows = []
for name in sorted(set(database) & set(abstract)):
    wanted, found = database[name], abstract[name]
    if wanted["direction"] != found["direction"]:
        failures.append(f"pin {name}: direction {found['direction']}, database {wanted['direction']}")
    if wanted["use"] != found["use"]:
        failures.append(f"pin {name}: use {found['use']}, database {wanted['use']}")
    for shape in wanted["shapes"]:
        if not any(same(shape, other) for other in found["shapes"]):
            failures.append(f"pin {name}: shape {shape} missing from the abstract")
    for shape in found["shapes"]:
        if not any(same(shape, other) for other in wanted["shapes"]):
            failures.append(f"pin {name}: shape {shape} not in the database")
    layers = sorted({layer for layer, _ in found["shapes"]})
    if found["use"] == "SIGNAL":
        sides = sorted({edge for _, box in found["shapes"] for edge in side(box)})
        if len(sides) != 1:
            failures.append(f"pin {name}: on sides {sides or 'none'}, one expected")
        where = ",".join(sides)
    else:
        where = f"{len(found['shapes'])} shapes"
    rows.append((name, found["direction"], found["use"], ",".join(layers), where))

# Supply pins
for use in ("POWER", "GROUND"):
    if not any(pin["use"] == use for pin in abstract.values()):
        failures.append(f"no {use} pin")

# Obstructions
for layer in args.obstruct:
    if layer not in obstructions:
        failures.append(f"no obstruction on {layer}")
    elif args.whole_outline and not any(
            box[0] <= die[0] + TOLERANCE and box[1] <= die[1] + TOLERANCE and
            box[2] >= die[2] - TOLERANCE and box[3] >= die[3] - TOLERANCE for box in obstructions[layer]):
        failures.append(f"obstruction on {layer} does not cover the outline")

with open(args.table, "w") as file:
    file.write(f"# {macros[0]}: {width} by {height} um, from {args.lef}\n")
    file.write(f"{'pin':<24} {'direction':<9} {'use':<7} {'layers':<12} side\n")
    for row in rows:
        file.write(f"{row[0]:<24} {row[1]:<9} {row[2]:<7} {row[3]:<12} {row[4]}\n")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(f"handoff_lef: {args.lef}: {len(failures)} failures")
print(f"handoff_lef: {args.lef}: {macros[0]} {width} by {height} um, {len(rows)} pins, "
      f"obstructions on {','.join(sorted(obstructions))}: passed")
