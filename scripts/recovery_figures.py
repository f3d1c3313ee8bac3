#!/usr/bin/env python3
"""Area, hold, clock, power and slack figures of a routed build, alone or against an earlier one."""

import argparse
import json
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGE = "6_final"
PARTITIONS = 4
CENSUS_TIMEOUT_S = 600


class FigureError(Exception):
    pass


def fail(text):
    raise FigureError(text)


# Report files

def read_lines(build, relative):
    path = os.path.join(build, relative)
    if not os.path.isfile(path):
        fail(f"missing {relative}")
    with open(path, errors="replace") as stream:
        return stream.read().splitlines()


def match_all(lines, patterns, path, start=0, stop=None):
    """Matches every line from start to stop against the patterns; a line that none takes is an error."""
    found = []
    for number, line in enumerate(lines[start:stop], start + 1):
        for name, pattern in patterns:
            match = re.fullmatch(pattern, line)
            if match:
                found.append((name, match))
                break
        else:
            fail(f"{path} line {number} does not parse: {line!r}")
    return found


def one(found, name, path, what):
    matches = [match for key, match in found if key == name]
    if len(matches) != 1:
        fail(f"{path}: {what} found {len(matches)} times, not once")
    return matches[0]


NUMBER = r"-?\d+(?:\.\d+)?"


def routed(database, level):
    return re.search(rf"(^|/){level}/base/{STAGE}\.odb$", database) is not None


def number(text, path):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}: {text!r} is no number")
    if not math.isfinite(value):
        fail(f"{path}: {text!r} is not finite")
    return value


# Hold-buffer check (scripts/check_hold_buffers.tcl)

def hold_buffers(build, level):
    relative = f"checks/{level}/hold_buffers_{STAGE}.log"
    lines = read_lines(build, relative)
    found = match_all(lines, [
        ("title", rf"check_hold_buffers (\S+) at (\S+): (\S+)"),
        ("logs", r"repair logs read: \d+ \(.*\)"),
        ("columns", r" +cells +area_um2"),
        ("cells", rf"standard cells +(\d+) +({NUMBER})"),
        ("hold", rf"hold buffers \(hold<N>\) +(\d+) +({NUMBER})"),
        ("masters", r"hold buffer masters:( \S+ \d+)*"),
        ("delay", r"delay cells not named hold<N>: \d+"),
        ("repairs", r"hold repair runs in the logs: \d+, buffers they report: \d+"),
        ("share", rf"hold buffer area ({NUMBER})% of standard-cell area, limit under (\d+)%: (PASS|FAIL)"),
        ("fail", r"FAIL .*"),
        ("status", r"check_hold_buffers: (passed|\d+ failed)"),
    ], relative)
    title = one(found, "title", relative, "the title line")
    if title.group(1) != level or title.group(2) != STAGE or not routed(title.group(3), level):
        fail(f"{relative} is of {title.group(3)}, not the {STAGE} database of {level}")
    cells = one(found, "cells", relative, "the standard-cell line")
    hold = one(found, "hold", relative, "the hold-buffer line")
    share = one(found, "share", relative, "the share line")
    status = one(found, "status", relative, "the status line")
    return relative, status.group(1) == "passed", {
        "limit": int(share.group(2)),
        "cells": int(cells.group(1)),
        "cell_area": number(cells.group(2), relative),
        "hold_cells": int(hold.group(1)),
        "hold_area": number(hold.group(2), relative),
    }


# Clock check (scripts/check_clocks.tcl), one mode and corner

def clock_table(build, level, mode, corner):
    """Every row of one clock log as (clock, sinks) -> count, min, max, limit, skew and skew limit."""
    relative = f"checks/{level}/clocks_{STAGE}_{mode}_{corner}.log"
    lines = read_lines(build, relative)
    found = match_all(lines, [
        ("title", r"check_clocks (\S+), mode (\S+), corner (\S+): (\S+), parasitics (.*), late arrivals .*"),
        ("columns", r"clock +sinks +count +min_ns +max_ns +limit_ns +skew_ns +limit_ns +result"),
        ("row", rf"(clk_\w+) +(\w+) +(\d+) +({NUMBER}) +({NUMBER}) +({NUMBER}) +({NUMBER}|-) +({NUMBER}|-) "
                r"+(PASS|FAIL)"),
        ("fail", r"FAIL .*"),
        ("status", r"check_clocks: (passed|\d+ failed)"),
    ], relative)
    title = one(found, "title", relative, "the title line")
    if title.group(1, 2, 3) != (level, mode, corner) or not routed(title.group(4), level):
        fail(f"{relative} is of {', '.join(title.group(4, 2, 3))}, not the {STAGE} database of {level}, {mode}, "
             f"{corner}")
    if not title.group(5).startswith("extracted"):
        fail(f"{relative} has parasitics {title.group(5)}, not extracted ones")
    status = one(found, "status", relative, "the status line")
    rows = {}
    for key, match in found:
        if key != "row":
            continue
        clock, sinks = match.group(1), match.group(2)
        if (clock, sinks) in rows:
            fail(f"{relative}: {clock} {sinks} found twice")
        values = [None if text == "-" else number(text, relative) for text in match.group(4, 5, 6, 7, 8)]
        rows[(clock, sinks)] = dict(zip(("min", "max", "limit", "skew", "skew_limit"), values),
                                    count=int(match.group(3)), result=match.group(9))
    return relative, status.group(1) == "passed", rows


def clocks(build, level, mode):
    """Insertion delay and skew of each row at the slow corner."""
    relative, passed, rows = clock_table(build, level, mode, "slow")
    return relative, passed, {key: (row["max"], row["skew"]) for key, row in rows.items()}


# Idle and full-load power (scripts/idle_power)

def idle_power(build, level):
    relative = f"checks/{level}/idle_power_{STAGE}.log"
    lines = read_lines(build, relative)
    found = match_all(lines, [
        ("title", r"idle_power (\S+) on (\S+)"),
        ("activity", r"activity of \S+ on the RTL, .*, parasitics (.*)"),
        ("registers", r"registers \d+ mapped to RTL signals, \d+ scan lockup latches .*"),
        ("columns", r"run +window_ns +mapped +lockups +internal_mW +switching_mW +leakage_mW +total_mW"),
        ("run", rf"(idle|workload) +\d+-\d+ +\d+ +\d+ +{NUMBER} +{NUMBER} +{NUMBER} +({NUMBER})"),
        ("share", rf"(PASS|FAIL) idle power {NUMBER}% of full load, limit (\d+)%"),
        ("listing", r"(UNMAPPED|UNANNOTATED|FAIL) .*"),
        ("status", r"idle_power: (passed|failed)"),
    ], relative)
    title = one(found, "title", relative, "the title line")
    if not routed(title.group(2), level):
        fail(f"{relative} is of {title.group(2)}, not the {STAGE} database of {level}")
    parasitics = one(found, "activity", relative, "the activity line").group(1)
    if not parasitics.startswith("extracted"):
        fail(f"{relative} has parasitics {parasitics}, not extracted ones")
    status = one(found, "status", relative, "the status line")
    runs = {}
    for key, match in found:
        if key == "run":
            if match.group(1) in runs:
                fail(f"{relative}: run {match.group(1)} found twice")
            runs[match.group(1)] = number(match.group(2), relative)
    for run in ("idle", "workload"):
        if run not in runs:
            fail(f"{relative}: no {run} run")
    if runs["workload"] <= 0:
        fail(f"{relative}: full-load power is {runs['workload']}")
    share = one(found, "share", relative, "the share line")
    return relative, status.group(1) == "passed", {"idle_power": runs["idle"], "full_power": runs["workload"],
                                                   "idle_limit": int(share.group(2)), "scope": title.group(1)}


# Hold by class (scripts/hold_closure.tcl), partition ports and totals

HOLD_CLASSES = ("scan", "reset", "crossing", "sram", "partition", "host_fe", "rest")


def hold_closure(build, level, mode):
    relative = f"hold-closure/{level}_{mode}.log"
    lines = read_lines(build, relative)
    title = [re.fullmatch(r"hold_closure (\S+), mode (\S+), fast corner: .*", line) for line in lines]
    title = [match for match in title if match]
    if len(title) != 1:
        fail(f"{relative}: the title line found {len(title)} times, not once")
    if title[0].groups() != (level, mode):
        fail(f"{relative} is of {', '.join(title[0].groups())}, not {level}, {mode}")
    status = [line for line in lines if re.fullmatch(r"hold_closure: (passed|\d+ failed)", line)]
    if len(status) != 1:
        fail(f"{relative}: the status line found {len(status)} times, not once")

    # The table runs from its column line to the clock delay-cell line, and the
    # worst paths that follow it are not read
    starts = [index for index, line in enumerate(lines) if re.match(r"class +endpoints +worst_ns", line)]
    stops = [index for index, line in enumerate(lines) if line.startswith("delay cells in the clock network")]
    if len(starts) != 1 or len(stops) != 1 or stops[0] < starts[0]:
        fail(f"{relative}: no class table")
    value = rf"(?:{NUMBER}|-)"
    found = match_all(lines, [
        ("class", rf"({'|'.join(HOLD_CLASSES)}) +(\d+) +{value} +(\d+) +({NUMBER}) +\d+ +{NUMBER}"
                  rf"( +{value}){{5}}  \S+"),
        ("two_port", rf"two-port SRAM write side: \d+ endpoints, worst {NUMBER} ns at \S+"),
        ("hold", rf"hold cells: (\d+), ({NUMBER}) um2; \d+ charged through an endpoint without a hold check "
                 r"in this mode"),
        ("delay", rf"delay cells in the clock network: (\d+), ({NUMBER}) um2"),
    ], relative, starts[0] + 1, stops[0] + 1)
    classes = {}
    for key, match in found:
        if key == "class":
            if match.group(1) in classes:
                fail(f"{relative}: class {match.group(1)} found twice")
            classes[match.group(1)] = match
    if "partition" not in classes:
        fail(f"{relative}: no partition class")
    partition = classes["partition"]
    hold = one(found, "hold", relative, "the hold-cell line")
    delay = one(found, "delay", relative, "the clock delay-cell line")
    return relative, status[0] == "hold_closure: passed", {
        "port_hold_cells": int(partition.group(3)),
        "port_hold_area": number(partition.group(4), relative),
        "hold_cells": int(hold.group(1)),
        "hold_area": number(hold.group(2), relative),
        "clock_delay_cells": int(delay.group(1)),
        "clock_delay_area": number(delay.group(2), relative),
        "classes": {name: {"endpoints": int(match.group(2)), "hold_cells": int(match.group(3)),
                           "hold_area": number(match.group(4), relative)} for name, match in classes.items()},
    }


# Sign-off record

def signoff_report(build, level):
    relative = f"signoff/{level}/report.json"
    path = os.path.join(build, relative)
    if not os.path.isfile(path):
        fail(f"missing {relative}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{relative} does not parse: {error}")
    if not isinstance(report, dict) or report.get("name") != level or not isinstance(report.get("figures"), dict):
        fail(f"{relative} is no sign-off record of {level}")
    figures = report["figures"]

    def figure(key):
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{relative}: figure {key} not found or not a number")
        return value

    setup_keys = [f"setup_slack_{mode}_slow_1p08V_125C_ns" for mode in ("func", "shift")]
    hold_keys = [f"hold_slack_{mode}_fast_1p32V_m40C_ns" for mode in ("func", "shift")]
    return relative, report.get("verdict") == "PASS", {
        "cells": int(figure("placed_cells")),
        "cell_area": figure("cell_area_um2"),
        "setup": min(figure(key) for key in setup_keys),
        "hold": min(figure(key) for key in hold_keys),
    }


# Clock-network census (scripts/clock_network.tcl)

CENSUS_KINDS = ("buffer", "inverter", "delay", "clock_gate", "multiplexer", "other", "balance", "dummy_load", "network")


def census(build, level):
    relative = f"{level}/results/ihp-sg13g2/{level}/base/{STAGE}.odb"
    database = os.path.join(build, relative)
    if not os.path.isfile(database):
        fail(f"missing {relative}")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
               os.path.join(ROOT, "scripts", "clock_network.tcl")]
    try:
        result = subprocess.run(command, env=dict(os.environ, CLOCK_DB=database), capture_output=True, text=True,
                                timeout=CENSUS_TIMEOUT_S)
    except FileNotFoundError:
        fail("openroad not found")
    except subprocess.TimeoutExpired:
        fail(f"clock_network.tcl on {database} ran past {CENSUS_TIMEOUT_S} s")
    output = result.stdout + result.stderr
    if result.returncode != 0:
        sys.stderr.write(output)
        fail(f"clock_network.tcl on {database} ended with status {result.returncode}")
    lines = output.splitlines()
    where = f"clock_network.tcl on {relative}"
    found = match_all(lines, [
        ("title", r"clock_network (\S+): .*"),
        ("columns", r"kind +cells +area_um2"),
        ("kind", rf"({'|'.join(CENSUS_KINDS)}) +(\d+) +({NUMBER})"),
        ("other", r"other cells on a clock net: \S+ \d+"),
        ("status", r"clock_network: passed"),
    ], where)
    title = one(found, "title", where, "the title line")
    if title.group(1) != level:
        fail(f"{where} read {title.group(1)}, not {level}")
    one(found, "status", where, "the status line")
    kinds = {}
    for key, match in found:
        if key == "kind":
            if match.group(1) in kinds:
                fail(f"{where}: {match.group(1)} found twice")
            kinds[match.group(1)] = (int(match.group(2)), number(match.group(3), where))
    for kind in CENSUS_KINDS:
        if kind not in kinds:
            fail(f"{where}: no {kind} line")
    return relative, kinds


# Figures of one build

def level_figures(build, level):
    """Returns the figures of one level as name -> (value, source), and notes."""
    notes = []
    figures = {}

    def take(source, passed, values, what, details=None):
        if not passed:
            notes.append(f"{what} reported a failure (``{source}``).")
        for name, value in values.items():
            figures[name] = (value, cite(source, (details or {}).get(name)))

    source, passed, report = signoff_report(build, level)
    take(source, passed, report, "Sign-off", {
        "cells": "placed_cells",
        "cell_area": "cell_area_um2",
        "setup": "setup_slack_func_slow_1p08V_125C_ns, setup_slack_shift_slow_1p08V_125C_ns",
        "hold": "hold_slack_func_fast_1p32V_m40C_ns, hold_slack_shift_fast_1p32V_m40C_ns",
    })

    source, passed, buffers = hold_buffers(build, level)
    take(source, passed, {key: buffers[key] for key in ("hold_cells", "hold_area")}, "The hold-buffer check")
    # Both read the same routed layout, so a difference means a stale report
    if buffers["cells"] != report["cells"] or abs(buffers["cell_area"] - report["cell_area"]) > 0.1:
        fail(f"{source} counts {buffers['cells']} cells of {buffers['cell_area']} um2 and signoff/{level}/report.json "
             f"{report['cells']} of {report['cell_area']:.1f} um2, so one of them is of another database")

    for mode in ("func", "shift"):
        source, passed, closure = hold_closure(build, level, mode)
        if closure["hold_cells"] != buffers["hold_cells"]:
            fail(f"{source} counts {closure['hold_cells']} hold cells and checks/{level}/hold_buffers_{STAGE}.log "
                 f"{buffers['hold_cells']}, so one of them is of another database")
        if mode == "func":
            take(source, passed, {key: closure[key] for key in ("port_hold_cells", "port_hold_area")},
                 f"Hold closure ({mode})")
            clock_delay_cells = (closure["clock_delay_cells"], source)
        elif not passed:
            notes.append(f"Hold closure ({mode}) reported a failure (``{source}``).")

    source, passed, power = idle_power(build, level)
    take(source, passed, power, "The idle-power check")

    for mode in ("func", "shift"):
        source, passed, rows = clocks(build, level, mode)
        take(source, passed, {("clock", mode, key): value for key, value in rows.items()}, f"The clock check ({mode})")

    source, kinds = census(build, level)
    for name, kind in (("clock", "network"), ("balance", "balance"), ("delay", "delay")):
        text = cite(source, "census by ``scripts/clock_network.tcl``")
        figures[f"{name}_cells"] = (kinds[kind][0], text)
        figures[f"{name}_area"] = (kinds[kind][1], text)
    if kinds["delay"][0] != clock_delay_cells[0]:
        fail(f"the census of {source} finds {kinds['delay'][0]} delay cells in the clock network and "
             f"{clock_delay_cells[1]} {clock_delay_cells[0]}, so one of them is of another database")
    if kinds["other"][0] > 0:
        notes.append(f"Other logic is driven by a clock at {level} ({kinds['other'][0]} cells), and it is not "
                     "counted in the clock network.")
    return figures, notes


# Table rows: name, unit format, figure key or keys

COUNT, AREA, POWER, SHARE, TIME = "count", "area", "power", "share", "time"

LEVEL_ROWS = [
    ("standard cells", COUNT, "cells"),
    ("standard-cell area, um2", AREA, "cell_area"),
    ("hold cells", COUNT, "hold_cells"),
    ("hold-cell area, um2", AREA, "hold_area"),
    ("hold-cell share of standard-cell area, %", SHARE, ("hold_area", "cell_area")),
    ("hold cells at partition ports (func)", COUNT, "port_hold_cells"),
    ("hold-cell area at partition ports, um2", AREA, "port_hold_area"),
    ("clock-network cells", COUNT, "clock_cells"),
    ("clock-network area, um2", AREA, "clock_area"),
    ("clock balance cells", COUNT, "balance_cells"),
    ("clock balance area, um2", AREA, "balance_area"),
    ("delay cells on clock nets", COUNT, "delay_cells"),
    ("delay-cell area on clock nets, um2", AREA, "delay_area"),
    ("full-load power, mW", POWER, "full_power"),
    ("idle power, mW", POWER, "idle_power"),
    ("idle share of full load, %", SHARE, ("idle_power", "full_power")),
]

# Clock rows of each level: clock, mode and the check's row of sinks
LEVEL_CLOCKS = {
    "prp_corr": [("clk_core", "func", "registers"), ("clk_scan", "shift", "registers")],
    "prp": [("clk_core", "func", "registers"), ("clk_smp", "func", "registers"), ("clk_host", "func", "registers"),
            ("clk_scan", "shift", "registers")],
}
WHOLE_CLOCKS = [("clk_core", "func", "flat"), ("clk_smp", "func", "registers"), ("clk_host", "func", "registers"),
                ("clk_scan", "shift", "flat")]

SLACK_ROWS = [
    ("worst setup slack, slow, ns", TIME, "setup"),
    ("worst hold slack, fast, ns", TIME, "hold"),
]


def clock_rows(entries):
    rows = []
    for clock, mode, sinks in entries:
        kind = "flat" if sinks == "flat" else "own registers"
        rows.append((f"{clock} insertion delay, {mode}, {kind}, ns", TIME, ("clock", mode, (clock, sinks), 0)))
        rows.append((f"{clock} skew, {mode}, {kind}, ns", TIME, ("clock", mode, (clock, sinks), 1)))
    return rows


def figure_of(figures, key, level):
    if isinstance(key, tuple) and key[0] == "clock":
        _, mode, row, index = key
        if ("clock", mode, row) not in figures:
            fail(f"{level}: no {row[0]} {row[1]} row in the {mode} clock check")
        values, source = figures[("clock", mode, row)]
        if values[index] is None:
            fail(f"{level}: the {row[0]} {row[1]} row in {source} gives no skew")
        return values[index], [f"{source} ({row[0]} {row[1]} row)"]
    if key not in figures:
        fail(f"{level}: figure {key} not found")
    value, source = figures[key]
    return value, [source]


def cite(path, detail=None):
    return f"``{path}``" + (f" ({detail})" if detail else "")


def quoted(sources):
    return " and ".join(sorted(set(sources)))


def level_values(figures, level):
    """Every row of a level's table as (name, unit, value, source)."""
    rows = []
    for name, unit, key in LEVEL_ROWS + clock_rows(LEVEL_CLOCKS[level]) + SLACK_ROWS:
        if unit == SHARE:
            part, part_sources = figure_of(figures, key[0], level)
            whole, whole_sources = figure_of(figures, key[1], level)
            if whole <= 0:
                fail(f"{level}: {key[1]} is {whole}")
            rows.append((name, unit, 100.0 * part / whole, quoted(part_sources + whole_sources)))
        else:
            value, sources = figure_of(figures, key, level)
            rows.append((name, unit, value, quoted(sources)))
    return rows


def whole_values(partition, top):
    """The whole processor: four partitions and the top, flat clocks of the top, the worse slack."""
    rows = []
    sums = {}
    for name, unit, key in LEVEL_ROWS:
        if unit == SHARE:
            part, part_source = sums[key[0]]
            whole, whole_source = sums[key[1]]
            if whole <= 0:
                fail(f"whole processor: {key[1]} is {whole}")
            if part_source == whole_source:
                text = part_source
            else:
                text = f"{part_source}, over {whole_source}"
            rows.append((name, unit, 100.0 * part / whole, text))
            continue
        value_partition, source_partition = figure_of(partition, key, "prp_corr")
        value_top, source_top = figure_of(top, key, "prp")
        source = f"{PARTITIONS} x {quoted(source_partition)} + {quoted(source_top)}"
        sums[key] = (PARTITIONS * value_partition + value_top, source)
        rows.append((name, unit, sums[key][0], source))
    for name, unit, key in clock_rows(WHOLE_CLOCKS):
        value, sources = figure_of(top, key, "prp")
        rows.append((name, unit, value, quoted(sources)))
    for name, unit, key in SLACK_ROWS:
        value_partition, source_partition = figure_of(partition, key, "prp_corr")
        value_top, source_top = figure_of(top, key, "prp")
        rows.append((name, unit, min(value_partition, value_top),
                     f"the worse of {quoted(source_partition)} and {quoted(source_top)}"))
    return rows


# reStructuredText

DIGITS = {COUNT: 0, AREA: 1, POWER: 4, SHARE: 2, TIME: 3}


def formatted(unit, value, signed=False):
    sign = "+" if signed else ""
    digits = DIGITS[unit]
    # A change that rounds to nothing prints as +0, never as -0
    value = round(value, digits) + 0.0
    if unit == COUNT:
        return f"{int(value):{sign},d}"
    separator = "," if unit == AREA else ""
    return f"{value:{sign}{separator}.{digits}f}"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def table(title, prefix, after, before, notes):
    """One table with citations under it; before is None for a single build."""
    out = [title, "=" * len(title), ""]
    labels = {}
    cells = []
    if before is not None and len(before) != len(after):
        fail(f"table {title!r} has {len(after)} rows in the build and {len(before)} in the earlier one")
    for index, (name, unit, value, text) in enumerate(after):
        if text not in labels:
            labels[text] = f"{prefix}{len(labels) + 1}"
        citation = f"[{labels[text]}]_"
        if before is None:
            cells.append([name, formatted(unit, value), citation])
        else:
            old_name, _, old_value, _ = before[index]
            if old_name != name:
                fail(f"row {name} of the build is {old_name} in the earlier build")
            # The change is taken between the printed figures, so that the row adds up
            change = round(value, DIGITS[unit]) - round(old_value, DIGITS[unit])
            cells.append([name, formatted(unit, old_value), formatted(unit, value),
                          formatted(unit, change, signed=True), citation])
    header = ["Figure", "Value", "Source"] if before is None else ["Figure", "Before", "After", "Change", "Source"]
    out += simple_table(header, cells)
    out.append("")
    for text, label in labels.items():
        out.append(f".. [{label}] {text}")
    for note in notes:
        out += ["", note]
    out.append("")
    return out


def build_tables(build):
    try:
        partition, partition_notes = level_figures(build, "prp_corr")
        top, top_notes = level_figures(build, "prp")
    except FigureError as error:
        fail(f"build {build}: {error}")
    return {
        "prp_corr": (level_values(partition, "prp_corr"), partition_notes),
        "prp": (level_values(top, "prp"), top_notes),
        "whole": (whole_values(partition, top), partition_notes + top_notes),
    }


# An earlier report of this script, for a build that is no longer at hand

TITLES = (("prp_corr", "Partition prp_corr"), ("prp", "Top prp, own cells"), ("whole", "Whole processor"))


def report_tables(path, column):
    """Reads one column of each table of an earlier report, with the notes that belong to that column."""
    if not os.path.isfile(path):
        fail(f"missing earlier report {path}")
    with open(path, errors="replace") as stream:
        lines = stream.read().splitlines()
    prefix = {"Before": "Before: ", "After": "After: "}.get(column)
    tables = {}
    for key, title in TITLES:
        starts = [start for start, line in enumerate(lines)
                  if line == title and start + 1 < len(lines) and lines[start + 1] == "=" * len(title)]
        if len(starts) != 1:
            fail(f"{path}: table {title!r} found {len(starts)} times, not once")
        first = starts[0] + 3
        rules = [index for index in range(first, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])]
        if len(rules) < 3 or rules[0] != first or rules[1] != first + 2:
            fail(f"{path}: table {title!r} has no simple-table frame")
        spans = [match.span() for match in re.finditer(r"=+", lines[first])]

        def cells(line):
            return [line[start:(spans[index + 1][0] if index + 1 < len(spans) else len(line))].strip()
                    for index, (start, _) in enumerate(spans)]

        header = cells(lines[first + 1])
        if column not in header or header[0] != "Figure":
            fail(f"{path}: table {title!r} has no column {column!r}")
        position = header.index(column)
        rows = []
        for index in range(first + 3, rules[2]):
            row = cells(lines[index])
            text = row[position].replace(",", "")
            if not re.fullmatch(NUMBER, text):
                fail(f"{path} line {index + 1}: {row[position]!r} is no number")
            rows.append((row[0], None, number(text, path), None))
        if not rows:
            fail(f"{path}: table {title!r} has no rows")
        # Notes run from the table's end to the next title
        stop = min([start for other_key, other in TITLES for start, line in enumerate(lines)
                    if start > rules[2] and line == other] + [len(lines)])
        notes = [line for line in lines[rules[2] + 1:stop] if prefix and line.startswith(prefix)]
        tables[key] = (rows, [line[len(prefix):] for line in notes])
    return tables


def report(args):
    for folder in [args.build] + ([args.before] if args.before else []):
        if not os.path.isdir(folder):
            fail(f"missing build folder {folder}")
    if args.before and args.before_report:
        fail("give --before or --before-report, not both")
    after = build_tables(args.build)
    if args.before:
        before = build_tables(args.before)
    elif args.before_report:
        before = report_tables(args.before_report, args.before_column)
    else:
        before = None

    if before is None:
        lines = [f"Figures of the routed build in ``{args.build}`` at {STAGE}. Sources are relative to it."]
    elif args.before:
        lines = [f"Figures of the routed build in ``{args.build}`` (after) against ``{args.before}`` (before), "
                 f"both at {STAGE}. Sources are relative to each build, and a change is after less before."]
    else:
        lines = [f"Figures of the routed build in ``{args.build}`` (after) at {STAGE}, against the column "
                 f"{args.before_column} of ``{args.before_report}`` (before), an earlier report of this script "
                 f"whose build is not at hand; its sources are relative to that build. A change is after less before."]
    lines += ["Clock-network cells are the buffers, inverters, delay cells and clock gates that a clock port "
              "reaches, the tree builder's dummy loads among them, and the root multiplexers are not counted. "
              "A slack is the worse of the two modes.", ""]
    whole_notes = ["Areas, counts and power are four partitions and the top, and the partition's power is that of "
                   "u_corr0 in the top bench. Insertion and skew are the top's flat "
                   "figures for clk_core and clk_scan, and its own registers for clk_smp and clk_host, which reach "
                   "no partition. Slack is the worse of the two levels' sign-off slack, and the flat timing check "
                   "(``scripts/flat_timing.tcl``) gives the flat slack."]
    for key, title, prefix in (("prp_corr", "Partition prp_corr", "P"), ("prp", "Top prp, own cells", "T"),
                               ("whole", "Whole processor", "W")):
        rows, notes = after[key]
        old = before[key][0] if before else None
        if before:
            notes = [f"After: {note}" for note in notes] + [f"Before: {note}" for note in before[key][1]]
        if key == "whole":
            notes = whole_notes + notes
        lines += table(title, prefix, rows, old, notes)
    return "\n".join(lines).rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder with prp_corr/, prp/, signoff/, checks/ and hold-closure/")
    parser.add_argument("--before", help="an earlier build folder of the same layout, shown beside the first")
    parser.add_argument("--before-report", help="an earlier report of this script, whose column --before-column "
                        "stands for the earlier build")
    parser.add_argument("--before-column", default="Before", choices=["Before", "After", "Value"],
                        help="the column of --before-report to read (default Before)")
    args = parser.parse_args()
    try:
        text = report(args)
    except FigureError as error:
        print(f"FAIL {error}")
        print("recovery_figures: failed")
        return 1
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
