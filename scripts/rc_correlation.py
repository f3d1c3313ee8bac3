#!/usr/bin/env python3
"""Tables of estimated against extracted parasitics on the worst setup paths.

    rc_correlation.py follow ROUTED          the routed session's paths as pin lists
    rc_correlation.py table ROUTED ESTIMATE  tables, in reStructuredText, on stdout

ROUTED and ESTIMATE are the RC_OUT prefixes of two scripts/rc_correlation.tcl
sessions: the routed database timed on its extraction, and the global-route
database timed on the estimate along the same pins. Each stage is a driving
gate's delay and the wire delay to the next pin of the path, classed by the
net that the gate drives. Every path of the routed session must be found
again in the estimating one, and every path net in both SPEF files, or the
script fails.
"""
import json
import re
import statistics
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    sys.exit(f"FAIL rc_correlation: {message}")


def read_paths(prefix):
    text = open(f"{prefix}.json").read()
    paths = []
    for chunk in text.split("//"):
        chunk = chunk.strip()
        if not chunk:
            continue
        checks = json.loads(chunk)["checks"]
        if not checks:
            fail(f"{prefix}.json: a report holds no path")
        # An endpoint captured by two clocks reports a path for each, worst first
        paths.append(min(checks, key=lambda c: c["slack"]))
    if not paths:
        fail(f"{prefix}.json holds no path")
    return paths


def read_nets(prefix):
    nets = {}
    for line in open(f"{prefix}.nets.tsv"):
        if line.startswith("#"):
            continue
        f = line.rstrip("\n").split("\t")
        if len(f) != 9:
            fail(f"{prefix}.nets.tsv: line not read: {line!r}")
        nets[spef_name(f[0])] = dict(pins=int(f[1]), box=tuple(map(float, f[2:6])), pin_cap=float(f[6]),
                          sram=f[7] == "1", partition=f[8] == "1")
    return nets


def read_lengths(prefix):
    lengths = {}
    header = None
    for line in open(f"{prefix}.length.txt"):
        f = line.split()
        if not f:
            continue
        if f[0] == "tool":
            header = f
            continue
        if f[0] not in ("grt:", "drt:"):
            fail(f"{prefix}.length.txt: line not read: {line!r}")
        if header is None or len(f) != len(header):
            fail(f"{prefix}.length.txt: line does not match the header: {line!r}")
        row = dict(zip(header, f))
        lengths[spef_name(f[1])] = dict(total=float(row["total_wl"]), vias=int(row["#vias"]),
                             layers={l: float(row[f"{l}_wl"]) for l in LAYERS})
    return lengths


def spef_name(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance of each net in fF, with the file's unit."""
    names = {}
    totals = {}
    unit = None
    in_map = False
    scale = {"PF": 1e3, "FF": 1.0}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                _, value, suffix = line.split()
                unit = float(value) * scale[suffix.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()[:3]
                totals[spef_name(names.get(key, key))] = float(total)
    if unit is None:
        fail(f"{path}: no C_UNIT")
    return {name: value * unit for name, value in totals.items()}


def data_points(path):
    points = path["source_path"]
    if len(points) < 2:
        fail(f"path to {path['endpoint']} has {len(points)} data points")
    return points


def follow(prefix):
    for path in read_paths(prefix):
        pins = [point["pin"] for point in data_points(path)]
        print(" ".join(pins))


def stages(path):
    """Each net that the path drives: its driver, gate delay, wire delay and load.

    The data points alternate: the startpoint's output, then the input and the
    output of each gate, then the endpoint. The launching register's gate delay
    counts from the last point of its clock path; an input port's is zero.
    """
    points = data_points(path)
    if len(points) % 2:
        fail(f"path to {path['endpoint']} has an odd number of data points")
    clock = path.get("source_clock_path") or []
    result = []
    for index in range(0, len(points), 2):
        gate_out, load = points[index], points[index + 1]
        if index == 0 and not gate_out.get("instance") and "net" not in gate_out:
            # An input port as startpoint carries no net of its own
            gate_out = dict(gate_out, net=load.get("net"))
        if gate_out.get("net") != load.get("net"):
            fail(f"path to {path['endpoint']}: {gate_out['pin']} and {load['pin']} are not on one net")
        if index > 0:
            start = points[index - 1]["arrival"]
        elif clock and gate_out.get("instance"):
            start = clock[-1]["arrival"]
        else:
            start = gate_out["arrival"]
        result.append(dict(net=spef_name(gate_out["net"]), driver=gate_out["pin"], cell=gate_out.get("cell", ""),
                           gate=gate_out["arrival"] - start, wire=load["arrival"] - gate_out["arrival"],
                           cap=gate_out.get("capacitance", 0.0)))
    return result


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


def classes(name, net, length, floorplan):
    box = net["box"]
    hpwl = (box[2] - box[0]) + (box[3] - box[1])
    routed = length["total"]
    result = {}
    result["length"] = ("< 25 um" if hpwl < 25 else "25-100 um" if hpwl < 100 else
                        "100-300 um" if hpwl < 300 else ">= 300 um")
    main = max(LAYERS, key=lambda l: length["layers"][l])
    result["layer"] = f"mostly {main}" if routed > 0 else "no wire"
    detour = routed / hpwl if hpwl > 0 else 1.0
    result["detour"] = ("routed < 1.2 x bbox" if detour < 1.2 else
                        "1.2-2 x bbox" if detour < 2 else ">= 2 x bbox")
    macro = any(overlaps(box, m) for kind, _, m in floorplan if kind == "macro")
    fences = [f for kind, _, f in floorplan if kind == "fence"]
    crosses_fence = any(overlaps(box, f) and not inside(box, f) for f in fences)
    result["crossing"] = ("SRAM pin" if net["sram"] else "partition pin" if net["partition"] else
                          "over a macro" if macro else "across a fence edge" if crosses_fence else "open rows")
    return result, hpwl


def read_floorplan(prefix):
    rows = []
    for line in open(f"{prefix}.floorplan.tsv"):
        f = line.rstrip("\n").split("\t")
        if len(f) != 4 or f[0] not in ("macro", "fence"):
            fail(f"{prefix}.floorplan.tsv: line not read: {line!r}")
        rows.append((f[0], f[1], tuple(map(float, f[3].split()))))
    return rows


def table(routed_prefix, estimate_prefix):
    routed_paths = read_paths(routed_prefix)
    estimate_paths = read_paths(estimate_prefix)
    if len(routed_paths) != len(estimate_paths):
        fail(f"{len(routed_paths)} routed paths against {len(estimate_paths)} estimated")
    nets = read_nets(routed_prefix)
    routed_length = read_lengths(routed_prefix)
    estimate_length = read_lengths(estimate_prefix)
    floorplan = read_floorplan(routed_prefix)
    routed_spef = read_spef(f"{routed_prefix}.spef")
    estimate_spef = read_spef(f"{estimate_prefix}.spef")

    # Paths side by side
    slack_pairs = []
    stage_rows = {}
    for routed, estimate in zip(routed_paths, estimate_paths):
        if routed["endpoint"] != estimate["endpoint"]:
            fail(f"path to {routed['endpoint']} came back as one to {estimate['endpoint']}")
        if [p["pin"] for p in data_points(routed)] != [p["pin"] for p in data_points(estimate)]:
            fail(f"path to {routed['endpoint']} took other pins in the estimate")
        slack_pairs.append((routed["endpoint"], estimate["slack"] * 1e9, routed["slack"] * 1e9))
        for r, e in zip(stages(routed), stages(estimate)):
            row = stage_rows.setdefault(r["net"], dict(r=r, e=e, paths=0))
            row["paths"] += 1

    # Each net once, with its class
    net_rows = []
    for name, row in stage_rows.items():
        if name not in nets:
            fail(f"net {name} has no geometry")
        if name not in routed_length or name not in estimate_length:
            fail(f"net {name} has no length in one of the sessions")
        if name not in routed_spef or name not in estimate_spef:
            fail(f"net {name} is missing from a SPEF")
        cls, hpwl = classes(name, nets[name], routed_length[name], floorplan)
        net_rows.append(dict(name=name, cls=cls, hpwl=hpwl, paths=row["paths"], cell=row["r"]["cell"],
                             cap_r=row["r"]["cap"] * 1e15, cap_e=row["e"]["cap"] * 1e15,
                             wire_r=routed_spef[name], wire_e=estimate_spef[name],
                             len_r=routed_length[name]["total"], len_e=estimate_length[name]["total"],
                             stage_r=(row["r"]["gate"] + row["r"]["wire"]) * 1e9,
                             stage_e=(row["e"]["gate"] + row["e"]["wire"]) * 1e9))

    def ratio(a, b):
        return a / b if b > 0 else float("nan")

    print(f"Paths: {len(slack_pairs)} worst setup endpoints; nets driven on them: {len(net_rows)}")
    print()
    deltas = [e - r for _, e, r in slack_pairs]
    print(f"Slack, estimate minus extraction (ns): median {statistics.median(deltas):+.3f}, "
          f"worst {max(deltas):+.3f}, best {min(deltas):+.3f}")
    worst = min(slack_pairs, key=lambda p: p[2])
    print(f"Worst routed endpoint: {worst[0]}, estimate {worst[1]:+.3f} ns, extraction {worst[2]:+.3f} ns")
    print()

    for kind in ("length", "layer", "detour", "crossing"):
        groups = {}
        for row in net_rows:
            groups.setdefault(row["cls"][kind], []).append(row)
        title = f"By {kind}"
        print(title)
        print("-" * len(title))
        print()
        header = ["class", "nets", "routed / est. length", "routed / est. wire C", "routed / est. load C",
                  "stage delay est. (ns)", "stage delay routed (ns)"]
        body = []
        for name in sorted(groups):
            rows = groups[name]
            body.append([name, str(len(rows)),
                         f"{ratio(sum(r['len_r'] for r in rows), sum(r['len_e'] for r in rows)):.2f}",
                         f"{ratio(sum(r['wire_r'] for r in rows), sum(r['wire_e'] for r in rows)):.2f}",
                         f"{ratio(sum(r['cap_r'] for r in rows), sum(r['cap_e'] for r in rows)):.2f}",
                         f"{sum(r['stage_e'] for r in rows):.3f}", f"{sum(r['stage_r'] for r in rows):.3f}"])
        print_table(header, body)

    # Wire capacitance per micron, by main layer, on nets with a wire of 20 um or more
    title = "Wire capacitance per micron (fF/um), nets of 20 um or more"
    print(title)
    print("-" * len(title))
    print()
    body = []
    groups = {}
    for row in net_rows:
        if row["len_r"] >= 20 and row["len_e"] >= 20:
            groups.setdefault(row["cls"]["layer"], []).append(row)
    for name in sorted(groups):
        rows = groups[name]
        body.append([name, str(len(rows)),
                     f"{statistics.median(r['wire_e'] / r['len_e'] for r in rows):.3f}",
                     f"{statistics.median(r['wire_r'] / r['len_r'] for r in rows):.3f}"])
    print_table(["class", "nets", "estimate", "extraction"], body)

    title = "Nets that grew most (routed load against estimated)"
    print(title)
    print("-" * len(title))
    print()
    body = []
    for row in sorted(net_rows, key=lambda r: r["cap_r"] - r["cap_e"], reverse=True)[:15]:
        body.append([row["name"], row["cell"], f"{row['hpwl']:.0f}", f"{row['len_e']:.0f}", f"{row['len_r']:.0f}",
                     f"{row['cap_e']:.1f}", f"{row['cap_r']:.1f}", f"{row['stage_e']:.3f}", f"{row['stage_r']:.3f}"])
    print_table(["net", "driver", "bbox um", "est. um", "routed um", "est. fF", "routed fF", "est. ns",
                 "routed ns"], body)


def print_table(header, body):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in body:
        print("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    print(rule)
    print()


def main(argv):
    if len(argv) == 3 and argv[1] == "follow":
        follow(argv[2])
    elif len(argv) == 4 and argv[1] == "table":
        table(argv[2], argv[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
