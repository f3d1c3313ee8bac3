#!/usr/bin/env python3
"""Fit the estimator's wire values to the kit's extraction of routed databases.

    wire_rc_fit.py --out flow/wire_rc_values.tcl --tech-lef LEF \\
        --level NAME SPEF FACTOR LENGTHS CLOCKS [--level ...]

For each level, SPEF is the extraction of a routed database with the kit's
rules, its capacitance scaled by FACTOR (1.12 for the slow corner's SPEF that
flow/eco_routed.tcl writes, so that the fit is nominal), LENGTHS and CLOCKS
the files of scripts/wire_lengths.tcl on the same database.

Each net's wire capacitance is fitted by least squares as a sum over the
routing layers of a capacitance per micron times its routed length there;
its resistance, less the technology LEF's cut resistance for each via, as a
resistance per micron the same way. The signal and clock wire values are the
totals over the signal and the clock nets divided by their length. Metal1
carries no routed wire in either level, so it takes Metal2's values. The
script fails when a layer has too little wire to fit, a value comes out zero
or negative, or too few nets of a SPEF are matched by the length files.
"""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MIN_LAYER_LENGTH = 2000.0  # um of routed wire on a layer, over all levels
MIN_MATCHED = 0.98


def fail(message):
    sys.exit(f"FAIL wire_rc_fit: {message}")


def read_spef(path, factor):
    """Nominal wire capacitance (fF) and summed resistance (ohm) of each net."""
    names, caps, resistances = {}, {}, {}
    c_unit = r_unit = None
    scale = {"PF": 1e3, "FF": 1.0}
    r_scale = {"OHM": 1.0, "KOHM": 1e3}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                _, value, suffix = line.split()
                c_unit = float(value) * scale[suffix.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, suffix = line.split()
                r_unit = float(value) * r_scale[suffix.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                caps[net] = float(total)
                resistances[net] = 0.0
                section = None
            elif net is None and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: resistor line not read: {line!r}")
                resistances[net] += float(fields[3])
    if c_unit is None or r_unit is None:
        fail(f"{path}: no C_UNIT or R_UNIT")
    if not caps:
        fail(f"{path}: no net")
    return ({n: c * c_unit / factor for n, c in caps.items()},
            {n: r * r_unit for n, r in resistances.items()})


def read_lengths(path):
    lengths = {}
    header = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "tool":
                header = fields
                continue
            if fields[0] != "drt:" or header is None or len(fields) != len(header):
                fail(f"{path}: line not read: {line!r}")
            row = dict(zip(header, fields))
            missing = [l for l in LAYERS if f"{l}_wl" not in row]
            if missing:
                fail(f"{path}: no column for {', '.join(missing)}")
            lengths[fields[1].replace("\\", "")] = (
                [float(row[f"{l}_wl"]) for l in LAYERS], int(row["#vias"]), float(row.get("Metal1_wl", 0)))
    if not lengths:
        fail(f"{path}: no net")
    return lengths


def cut_resistance(lef):
    """Resistance of each cut layer in the technology LEF, ohm."""
    values = {}
    layer = kind = None
    with open(lef) as stream:
        for line in stream:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer, kind = match.group(1), None
                continue
            if layer and re.match(rf"\s*END\s+{re.escape(layer)}\b", line):
                layer = None
                continue
            match = re.match(r"\s*TYPE\s+(\S+)", line)
            if layer and match:
                kind = match.group(1)
            match = re.match(r"\s*RESISTANCE\s+([0-9.eE+-]+)\s*;", line)
            if layer and kind == "CUT" and match:
                values[layer] = float(match.group(1))
    for via in ("Via1", "Via2", "Via3", "Via4"):
        if via not in values:
            fail(f"{lef}: no resistance for {via}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "SPEF", "FACTOR", "LENGTHS", "CLOCKS"))
    args = parser.parse_args()

    cuts = cut_resistance(args.tech_lef)
    via = cuts["Via1"]
    if any(cuts[v] != via for v in ("Via2", "Via3", "Via4")):
        fail(f"the LEF's cut layers Via1 to Via4 differ ({cuts}); the fit takes one via resistance")

    rows = []
    sources = []
    for name, spef, factor, length_file, clock_file in args.level:
        caps, resistances = read_spef(spef, float(factor))
        lengths = read_lengths(length_file)
        clocks = {line.strip().replace("\\", "") for line in open(clock_file) if line.strip()}
        matched = 0
        metal1 = 0.0
        for net, (layer_lengths, vias, m1) in lengths.items():
            metal1 += m1
            if sum(layer_lengths) <= 0:
                continue
            if net not in caps:
                continue
            matched += 1
            rows.append((layer_lengths, vias, caps[net], resistances[net], net in clocks))
        share = matched / len(caps)
        if share < MIN_MATCHED:
            fail(f"{name}: only {matched} of {len(caps)} extracted nets have a routed length")
        if metal1 > 0:
            fail(f"{name}: {metal1:.1f} um of routed Metal1, which the fit leaves out")
        sources.append(f"{name} ({matched} nets)")

    lengths = numpy.array([r[0] for r in rows])
    vias = numpy.array([r[1] for r in rows], dtype=float)
    caps = numpy.array([r[2] for r in rows])
    resistances = numpy.array([r[3] for r in rows]) - via * vias
    clock = numpy.array([r[4] for r in rows])
    totals = lengths.sum(axis=0)
    for layer, total in zip(LAYERS, totals):
        if total < MIN_LAYER_LENGTH:
            fail(f"{layer} has {total:.0f} um of wire, under the {MIN_LAYER_LENGTH:.0f} um a fit needs")
    c_fit = numpy.linalg.lstsq(lengths, caps, rcond=None)[0]
    r_fit = numpy.linalg.lstsq(lengths, resistances, rcond=None)[0]
    for layer, c, r in zip(LAYERS, c_fit, r_fit):
        if c <= 0 or r <= 0:
            fail(f"{layer} fitted to {c:.4f} fF/um and {r:.4f} ohm/um")
    residual = numpy.median(numpy.abs(lengths @ c_fit - caps) / numpy.maximum(caps, 1e-6))

    def wire(mask):
        length = lengths[mask].sum()
        if length <= 0:
            fail("no wire among the signal or the clock nets")
        return resistances[mask].sum() / length, caps[mask].sum() / length

    signal_r, signal_c = wire(~clock)
    clock_r, clock_c = wire(clock)

    out = []
    out.append("# Generated by scripts/wire_rc_fit.py ('make wire-rc-fit'); do not edit.")
    out.append("# Nominal wire values fitted to the kit's extraction rules (the OpenRCX rules")
    out.append("# that sign-off extracts with) over the routed nets of " + ", ".join(sources) + ".")
    out.append(f"# Median error of the capacitance fit on a net: {100 * residual:.1f}%.")
    out.append("# Units: kohm and pF per micron; a via's kohm from the technology LEF.")
    out.append("# flow/wire_rc.tcl applies them to each corner.")
    out.append("set ::wire_rc_layers {")
    for layer, c, r in [("Metal1", c_fit[0], r_fit[0])] + list(zip(LAYERS, c_fit, r_fit)):
        out.append(f"  {layer} {{{r * 1e-3:.5e} {c * 1e-3:.5e}}}")
    out.append("}")
    out.append("set ::wire_rc_vias {")
    for name in ("Via1", "Via2", "Via3", "Via4"):
        out.append(f"  {name} {cuts[name] * 1e-3:.5e}")
    out.append("}")
    out.append(f"set ::wire_rc_signal {{{signal_r * 1e-3:.5e} {signal_c * 1e-3:.5e}}}")
    out.append(f"set ::wire_rc_clock {{{clock_r * 1e-3:.5e} {clock_c * 1e-3:.5e}}}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    for layer, c, r in zip(LAYERS, c_fit, r_fit):
        print(f"{layer}: {c:.4f} fF/um, {r:.4f} ohm/um")
    print(f"signal wire: {signal_c:.4f} fF/um, {signal_r:.4f} ohm/um; clock wire: {clock_c:.4f} fF/um, "
          f"{clock_r:.4f} ohm/um; via {via:.1f} ohm; median fit error {100 * residual:.1f}%")
    print(f"wire_rc_fit: wrote {args.out}")


if __name__ == "__main__":
    main()
