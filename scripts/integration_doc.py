#!/usr/bin/env python3
"""Build-figure tables of the integration notes, one file a table, from the reports of one build."""

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import textwrap
from decimal import Decimal, ROUND_HALF_UP

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import recovery_figures as reports  # noqa: E402
from recovery_figures import NUMBER, STAGE, FigureError, fail, match_all, number, one, read_lines, routed  # noqa: E402

ROOT = reports.ROOT
LEVELS = ("prp_corr", "prp")
PARTITION = "prp_corr"
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"


# Numbers as printed

def fixed(value, digits, signed=False):
    """Rounds half up from the decimal text of the value, so 0.0995 prints as 0.100 at three digits."""
    exact = Decimal(value if isinstance(value, str) else repr(value))
    rounded = exact.quantize(Decimal(1).scaleb(-digits), rounding=ROUND_HALF_UP)
    # A figure that rounds to nothing prints as 0, never as -0
    if rounded == 0:
        rounded = abs(rounded)
    return f"{rounded:{'+' if signed else ''},.{digits}f}"


def count(value):
    return f"{value:,d}"


def spans(numbers):
    """Sorted integers as runs, for example 0 to 3, 8."""
    numbers = sorted(numbers)
    runs = []
    for value in numbers:
        if runs and value == runs[-1][1] + 1:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in runs)


# Tables

def simple_table(headers, rows):
    """A simple table; headers is a list of header lines, each a list of cells."""
    columns = len(rows[0]) if rows else len(headers[0])
    for row in headers + rows:
        if len(row) != columns:
            fail(f"table row {row!r} has {len(row)} cells, not {columns}")
    widths = [max(len(str(row[index])) for row in headers + rows) for index in range(columns)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule] + [line(row) for row in headers] + [rule] + [line(row) for row in rows] + [rule]


def grid_table(headers, widths, rows):
    """A grid table with each cell wrapped at spaces to its column width."""
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    header_rule = rule.replace("-", "=")
    lines = [rule]
    for index, cells in enumerate([headers] + rows):
        wrapped = []
        for cell, width in zip(cells, widths):
            cell_lines = textwrap.wrap(cell, width, break_long_words=False, break_on_hyphens=False) or [""]
            for cell_line in cell_lines:
                if len(cell_line) > width:
                    fail(f"table cell text {cell_line!r} is wider than its column ({width})")
            wrapped.append(cell_lines)
        for line_index in range(max(len(cell_lines) for cell_lines in wrapped)):
            parts = [(cell_lines[line_index] if line_index < len(cell_lines) else "").ljust(width)
                     for cell_lines, width in zip(wrapped, widths)]
            lines.append("| " + " | ".join(parts) + " |")
        lines.append(header_rule if index == 0 else rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False)


# Files of the build

def read_json(build, relative):
    path = os.path.join(build, relative)
    if not os.path.isfile(path):
        fail(f"missing {relative}")
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{relative} does not parse: {error}")


def signoff_record(build, level):
    relative = f"signoff/{level}/report.json"
    report = read_json(build, relative)
    if not isinstance(report, dict) or report.get("name") != level:
        fail(f"{relative} is no sign-off record of {level}")
    for key in ("figures", "checks", "inputs"):
        if not isinstance(report.get(key), dict):
            fail(f"{relative} has no {key}")
    if report.get("verdict") not in ("PASS", "OPEN", "PARTIAL", "FAIL"):
        fail(f"{relative}: verdict {report.get('verdict')!r} is none of sign-off's")
    return relative, report


def figure(record, key):
    relative, report = record
    value = report["figures"].get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{relative}: figure {key} not found or not a number")
    return value


def git(*arguments):
    try:
        result = subprocess.run(["git", "-C", ROOT, *arguments], capture_output=True)
    except FileNotFoundError:
        fail("git not found")
    return result


# The build: commit, verdicts and sign-off's figures

def provenance(build, release):
    records = {level: signoff_record(build, level) for level in LEVELS}

    commits = {}
    for level in LEVELS:
        relative = f"handoff/{level}/manifest.json"
        manifest = read_json(build, relative)
        text = manifest.get("commit") if isinstance(manifest, dict) else None
        match = re.fullmatch(r"([0-9a-f]{40})( dirty)?", text if isinstance(text, str) else "")
        if not match:
            fail(f"{relative}: commit {text!r} is no commit")
        commits[level] = (match.group(1), match.group(2) is not None)
    if commits["prp_corr"][0] != commits["prp"][0]:
        fail(f"the hand-off manifests give commits {commits['prp_corr'][0][:7]} (prp_corr) and "
             f"{commits['prp'][0][:7]} (prp), so the two levels are of different builds")
    commit = commits["prp"][0]
    dirty = any(changed for _, changed in commits.values())
    if git("cat-file", "-e", f"{commit}^{{commit}}").returncode != 0:
        fail(f"commit {commit[:7]} of the hand-off manifests is not in this repository")

    # The sources that sign-off read must be those of the commit
    for level in LEVELS:
        relative, report = records[level]
        sources = [path for path in report["inputs"] if not path.startswith("build/") and not os.path.isabs(path)]
        if not sources:
            fail(f"{relative} lists no source file among its inputs")
        for path in sources:
            blob = git("show", f"{commit}:{path}")
            if blob.returncode != 0:
                fail(f"{relative}: input {path} is not in commit {commit[:7]}")
            if hashlib.sha256(blob.stdout).hexdigest() != report["inputs"][path]:
                fail(f"{relative}: input {path} differs from commit {commit[:7]}, so sign-off ran on other sources")

    if release:
        record = os.path.join(ROOT, "runs", f"release-{release}.rst")
        if not os.path.isfile(record):
            fail(f"release {release} has no record runs/release-{release}.rst")
        with open(record) as stream:
            if commit[:7] not in stream.read():
                fail(f"runs/release-{release}.rst does not name commit {commit[:7]}")

    return {"commit": commit, "dirty": dirty, "release": release, "records": records,
            "verdicts": {level: records[level][1]["verdict"] for level in LEVELS}}


def header(build_facts, sources, extra=None):
    verdicts = ", ".join(f"{level} {build_facts['verdicts'][level]}" for level in LEVELS)
    text = (f"Generated by scripts/integration_doc.py in make integration-tables from the build of commit "
            f"{build_facts['commit']}")
    if build_facts["dirty"]:
        text += ", whose hand-off manifests record a working tree with changes"
    text += f". Sign-off verdicts (signoff/LEVEL/report.json): {verdicts}. Read from {', '.join(sources)}."
    if extra:
        text += f" {extra}"
    text += " Edit the script, not this file."
    lines = textwrap.wrap(text, 96, break_long_words=False, break_on_hyphens=False)
    return [".. " + lines[0]] + ["   " + line for line in lines[1:]] + [""]


def build_table(build_facts):
    records = build_facts["records"]
    rows = []
    for level in LEVELS:
        record = records[level]
        setup = min(figure(record, f"setup_slack_{mode}_{SLOW}_ns") for mode in ("func", "shift"))
        rows.append([f"``{level}``", f"``{record[1]['verdict']}``", fixed(setup, 3, signed=True),
                     fixed(figure(record, f"hold_slack_func_{FAST}_ns"), 3, signed=True),
                     fixed(figure(record, f"hold_slack_shift_{FAST}_ns"), 3, signed=True),
                     fixed(figure(record, "power_mw"), 2), fixed(figure(record, "macro_power_mw"), 2)])
    short = build_facts["commit"][:7]
    named = f"commit {short}" + (f" (release {build_facts['release']})" if build_facts["release"] else "")
    text = (f"Every table below that gives a build figure was written by ``make integration-tables`` from one "
            f"build, that of {named}. ")
    if build_facts["dirty"]:
        text += ("Its hand-off manifests record the commit with changes in the working tree, and the sources "
                 "that sign-off read at both levels are those of the commit. ")
    else:
        text += "The sources that sign-off read at both levels are those of the commit. "
    text += "Sign-off gave on that build:"
    lines = paragraph(text) + [""]
    lines += simple_table([["Level", "Verdict", "Setup,", "Hold, fast,", "Hold, fast,", "Power", "Macros"],
                           ["", "", "slow (ns)", "func (ns)", "shift (ns)", "(mW)", "(mW)"]], rows)
    lines += [""] + paragraph(
        "Setup is the worse of the two modes. Power is sign-off's figure on the level's workload run at the "
        "typical corner, and the top's macros are its partitions, each at the partition's figure, and its SRAMs.")
    sources = [records[level][0] for level in LEVELS] + [f"handoff/{level}/manifest.json" for level in LEVELS]
    return sources, lines


# Outline and channels (scripts/check_outline.tcl and the top's placement)

def placement(tables, build):
    relative = os.path.join(tables, "prp_placement.txt")
    if not os.path.isfile(relative):
        fail(f"missing {relative}")
    with open(relative) as stream:
        lines = stream.read().splitlines()
    found = match_all(lines, [
        ("written", r"\.\. Written by scripts/integration_tables\.tcl from (\S+)\."),
        ("level", r"level (\S+)"),
        ("die", rf"die ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})"),
        ("core", rf"core ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})"),
        ("macro", rf"macro (\S+) (\S+) (R0|R90|R180|R270|MX|MY|MXR90|MYR90) ({NUMBER}) ({NUMBER}) ({NUMBER}) "
                  rf"({NUMBER})"),
    ], relative)
    database = one(found, "written", relative, "the source line").group(1)
    same_database(database, build, "prp", relative)
    if one(found, "level", relative, "the level line").group(1) != "prp":
        fail(f"{relative} is not of prp")
    die = [number(text, relative) for text in one(found, "die", relative, "the die line").groups()]
    core = [number(text, relative) for text in one(found, "core", relative, "the core line").groups()]
    partitions = {}
    for key, match in found:
        if key == "macro" and match.group(2) == PARTITION:
            partitions[match.group(1)] = (match.group(3), [number(text, relative) for text in match.group(4, 5, 6, 7)])
    if not partitions:
        fail(f"{relative} places no {PARTITION}")
    return tables_source(relative), die, core, partitions


def tables_source(path):
    return f"{os.path.basename(path)} of scripts/integration_tables.tcl"


def same_database(database, build, level, where):
    expected = os.path.join(build, level, "results", "ihp-sg13g2", level, "base", f"{STAGE}.odb")
    if not os.path.isfile(database) or os.path.realpath(database) != os.path.realpath(expected):
        fail(f"{where} was written from {database}, not from {expected}")


def outline_table(build, tables, build_facts):
    relative = f"checks/prp/outline_{STAGE}.log"
    lines = read_lines(build, relative)
    channel = (rf"channel_(\S+): (side by side|one above the other), ({NUMBER}) um wide, (\d+) SRAMs and (\d+) "
               r"cells in it")
    found = match_all(lines, [
        ("title", r"check_outline (\S+): (\S+)"),
        ("outline", rf"(PASS|FAIL) outline: die ({NUMBER}) by ({NUMBER}) um, width [-+]{NUMBER} um from 3:2 "
                    rf"\(({NUMBER})\), allowed {NUMBER} um"),
        ("partitions", rf"(PASS|FAIL) partitions: (\d+) instances of {PARTITION}"),
        ("plain", rf"(?:PASS|FAIL) {channel}, limit ({NUMBER}) um"),
        ("band", rf"BAND {channel}"),
        ("plain_count", r"(PASS|FAIL) plain_channels: (\d+) plain channels between partitions"),
        ("overlap", r"FAIL overlap_\S+: the two partitions overlap"),
        ("status", r"check_outline: (passed|\d+ failed)"),
    ], relative)
    title = one(found, "title", relative, "the title line")
    if title.group(1) != "prp" or not routed(title.group(2), "prp"):
        fail(f"{relative} is of {title.group(2)}, not the {STAGE} database of prp")
    status = one(found, "status", relative, "the status line").group(1)
    outline = one(found, "outline", relative, "the outline line")
    width, height = number(outline.group(2), relative), number(outline.group(3), relative)
    instances = int(one(found, "partitions", relative, "the partition line").group(2))

    listing, die, core, partitions = placement(tables, build)
    if abs(die[2] - die[0] - width) > 0.005 or abs(die[3] - die[1] - height) > 0.005:
        fail(f"{listing} gives a die of {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um and {relative} "
             f"{width} by {height} um, so they are of different databases")
    if instances != len(partitions):
        fail(f"{relative} counts {instances} partitions and {listing} places {len(partitions)}")

    # The partition's own outline, and the instances at the top
    record = build_facts["records"][PARTITION]
    partition_width, partition_height = figure(record, "die_width_um"), figure(record, "die_height_um")
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    placed = []
    for name in sorted(partitions):
        orient, (x1, y1, x2, y2) = partitions[name]
        if sorted([round(x2 - x1, 3), round(y2 - y1, 3)]) != sorted([round(partition_width, 3),
                                                                     round(partition_height, 3)]):
            fail(f"{listing}: {name} is {x2 - x1:.3f} by {y2 - y1:.3f} um, and {record[0]} gives "
                 f"{partition_width} by {partition_height} um")
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        if x == centre_x or y == centre_y:
            fail(f"{listing}: {name} is centred on a centre line of the die")
        placed.append(f"``{name}`` {orient} ({'north' if y > centre_y else 'south'}-"
                      f"{'east' if x > centre_x else 'west'})")

    def between(name):
        pairs = [(first, second) for first in partitions for second in partitions if f"{first}_{second}" == name]
        if len(pairs) != 1:
            fail(f"{relative}: channel_{name} names no pair of the placed partitions")
        return f"``{pairs[0][0]}`` and ``{pairs[0][1]}``"

    plain = [match for key, match in found if key == "plain"]
    bands = [match for key, match in found if key == "band"]
    if not plain:
        fail(f"{relative}: no plain channel")
    limits = {match.group(6) for match in plain}
    if len(limits) != 1:
        fail(f"{relative}: the plain channels have limits {sorted(limits)}")
    rows = [
        ["``prp`` outline", f"{fixed(width, 2)} by {fixed(height, 2)} um ({fixed(width * height / 1e6, 3)} mm2), "
                            f"width to height {outline.group(4)}"],
        ["``prp`` core area", f"{fixed(core[0], 2)}, {fixed(core[1], 2)} to {fixed(core[2], 2)}, "
                              f"{fixed(core[3], 2)} um"],
        [f"``{PARTITION}`` outline", f"{fixed(partition_width, 2)} by {fixed(partition_height, 2)} um"],
        ["partition orientations", ", ".join(placed)],
        [f"plain channels between partitions (limit {limits.pop()} um)",
         ", ".join(f"{fixed(match.group(3), 2)} um between {between(match.group(1))}" for match in plain)],
    ]
    if bands:
        rows.append(["band of the top's own logic between partitions",
                     ", ".join(f"{fixed(match.group(3), 2)} um between {between(match.group(1))} "
                               f"({match.group(4)} SRAMs, {count(int(match.group(5)))} cells)" for match in bands)])
    lines = grid_table(["Item", "Value"], [34, 62], rows)
    verdict = "passed" if status == "passed" else f"reported {status}"
    lines += [""] + paragraph(
        f"``scripts/check_outline.tcl`` read the outline and channels from the routed top and {verdict}. The core "
        f"area and orientations are from the same database, and the partition's outline from its sign-off "
        f"record.")
    return [relative, listing, record[0]], lines


# Pin tables (scripts/integration_tables.tcl)

def pin_table(build, tables, level):
    relative = os.path.join(tables, f"{level}_pins.rst")
    if not os.path.isfile(relative):
        fail(f"missing {relative}")
    with open(relative) as stream:
        lines = stream.read().splitlines()
    if len(lines) < 4:
        fail(f"{relative} holds no table")
    match = re.fullmatch(r"\.\. Written by scripts/integration_tables\.tcl from (\S+)\.", lines[0])
    if not match or lines[1] != "":
        fail(f"{relative} line 1 does not parse: {lines[0]!r}")
    same_database(match.group(1), build, level, relative)
    body = lines[2:]
    if not body[0].startswith("+") or not any(re.fullmatch(r"\+(=+\+)+", line) for line in body):
        fail(f"{relative} holds no grid table")
    if not re.fullmatch(rf"All \d+ signal pins of ``{level}`` lie on .*\.", body[-1]):
        fail(f"{relative}: no summary line under the table")
    note = f"The pin table was read by scripts/integration_tables.tcl from {match.group(1)}."
    return [tables_source(relative)], body, note


# Insertion delay and skew (scripts/check_clocks.tcl)

CLOCK_ROWS = [
    ("``clk_core``, flat over top and partitions", "prp", "func", "clk_core", "flat"),
    ("``clk_core`` to the partition pins", "prp", "func", "clk_core", "partition_pins"),
    ("``clk_core`` inside a partition", "prp_corr", "func", "clk_core", "registers"),
    ("``clk_smp``", "prp", "func", "clk_smp", "registers"),
    ("``clk_host``", "prp", "func", "clk_host", "registers"),
    ("``clk_scan``, flat", "prp", "shift", "clk_scan", "flat"),
    ("``clk_scan`` inside a partition", "prp_corr", "shift", "clk_scan", "registers"),
]


def clock_table(build):
    logs = {}
    sources = []
    failed = []
    for _, level, mode, _, _ in CLOCK_ROWS:
        for corner in ("slow", "fast"):
            if (level, mode, corner) not in logs:
                relative, passed, rows = reports.clock_table(build, level, mode, corner)
                logs[(level, mode, corner)] = (relative, rows)
                sources.append(relative)
                if not passed:
                    failed.append(relative)
    rows = []
    for label, level, mode, clock, sinks in CLOCK_ROWS:
        found = {}
        for corner in ("slow", "fast"):
            relative, table = logs[(level, mode, corner)]
            if (clock, sinks) not in table:
                fail(f"{relative}: no {clock} {sinks} row")
            found[corner] = table[(clock, sinks)]
        for key in ("limit", "skew_limit"):
            if found["slow"][key] != found["fast"][key]:
                fail(f"{label}: the {key.replace('_', ' ')} differs between the slow and fast logs")
        skews = [found[corner]["skew"] for corner in ("slow", "fast")]
        if None in skews:
            fail(f"{logs[(level, mode, 'slow')][0]}: the {clock} {sinks} row gives no skew")
        rows.append([label, fixed(found["slow"]["limit"], 2),
                     f"{fixed(found['slow']['min'], 3)} to {fixed(found['slow']['max'], 3)}",
                     f"{fixed(found['fast']['min'], 3)} to {fixed(found['fast']['max'], 3)}",
                     f"{fixed(skews[0], 3)}, {fixed(skews[1], 3)}",
                     "-" if found["slow"]["skew_limit"] is None else fixed(found["slow"]["skew_limit"], 2)])
    lines = simple_table([["Clock and sinks", "Insertion", "Slow corner", "Fast corner", "Skew, slow", "Skew"],
                          ["", "limit (ns)", "(ns)", "(ns)", "and fast (ns)", "limit (ns)"]], rows)
    verdict = ("and passed in every log" if not failed
               else f"and failed in {', '.join(f'``{path}``' for path in failed)}")
    lines += [""] + paragraph(
        f"Late arrivals with the SDC's derates, from ``scripts/check_clocks.tcl`` on each level's extracted "
        f"{STAGE} database, {verdict}. A row of the functional clocks is in func mode, and ``clk_scan`` in "
        f"shift. The top reads the partitions through their timing views, so the flat rows are estimates.")
    return sources, lines


# Scan chains (each level's scan_chains.rpt)

def scan_report(build, level):
    relative = f"{level}/reports/ihp-sg13g2/{level}/base/scan_chains.rpt"
    lines = read_lines(build, relative)
    while lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != f"Scan chains of {level}, stitched by location after global placement":
        fail(f"{relative} line 1 does not parse: {lines[0] if lines else ''!r}")
    sections = []
    for index, line in enumerate(lines[1:], 2):
        if line == "":
            sections.append([])
        elif not sections:
            fail(f"{relative} line {index} does not parse: {line!r}")
        else:
            sections[-1].append((index, line))

    kinds = (r"\d+ scan flops .*", r"domain +flops +chains +longest", r"chain +scan_in +scan_out +domain +flops .*",
             r"Partition chains", r"Lockup latches")
    for part in sections:
        if not part:
            fail(f"{relative}: two blank lines in a row")
        if not any(re.fullmatch(kind, part[0][1]) for kind in kinds):
            fail(f"{relative} line {part[0][0]} does not parse: {part[0][1]!r}")

    def section(title, columns, optional=False):
        matches = [part for part in sections if part and part[0][1] == title]
        if not matches and optional:
            return None
        if len(matches) != 1 or len(matches[0]) < 2 or not re.fullmatch(columns, matches[0][1][1]):
            fail(f"{relative}: the section {title!r} found {len(matches)} times, not once with its columns")
        return matches[0][2:]

    def rows(part, pattern):
        result = []
        for index, line in part:
            match = re.fullmatch(pattern, line)
            if not match:
                fail(f"{relative} line {index} does not parse: {line!r}")
            result.append(match)
        return result

    summaries = [part for part in sections if part and re.fullmatch(r"\d+ scan flops .*", part[0][1])]
    if len(summaries) != 1 or len(summaries[0]) != 1:
        fail(f"{relative}: the summary line found {len(summaries)} times, not once")
    summary = re.fullmatch(r"(\d+) scan flops on (\d+) chains with (\d+) lockup latches", summaries[0][0][1])
    if not summary:
        fail(f"{relative} line {summaries[0][0][0]} does not parse: {summaries[0][0][1]!r}")
    flops, chain_count, lockups = (int(text) for text in summary.groups())

    domain_parts = [part for part in sections if part and re.fullmatch(r"domain +flops +chains +longest", part[0][1])]
    if len(domain_parts) != 1:
        fail(f"{relative}: the domain table found {len(domain_parts)} times, not once")
    domains = {}
    for match in rows(domain_parts[0][1:], r"(\w+) +(\d+) +(\d+) +(\d+)"):
        domains[match.group(1)] = tuple(int(text) for text in match.group(2, 3, 4))

    chain_parts = [part for part in sections if part and re.fullmatch(kinds[2], part[0][1])]
    if len(chain_parts) != 1:
        fail(f"{relative}: the chain table found {len(chain_parts)} times, not once")
    chains = {}
    for match in rows(chain_parts[0][1:], r"(\d+) +scan_in\[(\d+)\] +scan_out\[(\d+)\] +(\w+) +(\d+) +(\d+) +(\d+)  "
                                          r"\S+ \S+"):
        index = int(match.group(1))
        if int(match.group(2)) != index or int(match.group(3)) != index or index in chains:
            fail(f"{relative}: chain {index} is listed twice or on other ports")
        chains[index] = {"domain": match.group(4), "flops": int(match.group(5)), "lockups": int(match.group(6))}

    latches = section("Lockup latches", r"chain +latch +clock +launching flop, capturing flop")
    latch_rows = rows(latches, r"(\d+) +(\S+) +(\S+) +\S+ \S+")

    blocks = section("Partition chains", r"chain +scan_in +scan_out +domain +instance +block +block chain",
                     optional=True)
    partition_chains = {}
    if blocks is not None:
        for match in rows(blocks, r"(\d+) +scan_in\[(\d+)\] +scan_out\[(\d+)\] +(\w+) +(\S+) +(\S+) +(\d+)"):
            index = int(match.group(1))
            if int(match.group(2)) != index or int(match.group(3)) != index or index in partition_chains \
                    or index in chains:
                fail(f"{relative}: partition chain {index} is listed twice or on other ports")
            partition_chains[index] = {"domain": match.group(4), "instance": match.group(5),
                                       "block": match.group(6), "block_chain": int(match.group(7))}

    # The summary, the domains and the chains must tell the same story
    if len(chains) != chain_count or sum(chain["flops"] for chain in chains.values()) != flops:
        fail(f"{relative}: the chain table does not add up to {flops} flops on {chain_count} chains")
    if sum(chain["lockups"] for chain in chains.values()) != lockups or len(latch_rows) != lockups:
        fail(f"{relative}: the chains and the latch list do not add up to {lockups} lockup latches")
    for name, (domain_flops, domain_chains, longest) in domains.items():
        own = [chain["flops"] for chain in chains.values() if chain["domain"] == name]
        if (sum(own), len(own), max(own, default=0)) != (domain_flops, domain_chains, longest):
            fail(f"{relative}: the {name} domain does not match its chains")
    if set(chain["domain"] for chain in chains.values()) != set(domains):
        fail(f"{relative}: a chain's domain is not in the domain table")
    return relative, {"flops": flops, "lockups": lockups, "domains": domains, "chains": chains,
                      "partition_chains": partition_chains, "longest": max(chain["flops"] for chain in chains.values())}


def scan_table(build, copies):
    partition_source, partition = scan_report(build, PARTITION)
    top_source, top = scan_report(build, "prp")
    if partition["partition_chains"]:
        fail(f"{partition_source} lists partition chains")
    if not top["partition_chains"]:
        fail(f"{top_source}: no partition chains")

    # Each instance carries every chain of the partition once
    instances = {}
    for index, chain in top["partition_chains"].items():
        if chain["block"] != PARTITION:
            fail(f"{top_source}: chain {index} runs into {chain['block']}, not {PARTITION}")
        if chain["block_chain"] not in partition["chains"] or \
                partition["chains"][chain["block_chain"]]["domain"] != chain["domain"]:
            fail(f"{top_source}: chain {index} names chain {chain['block_chain']} of {PARTITION}, which "
                 f"{partition_source} does not give in domain {chain['domain']}")
        instances.setdefault(chain["instance"], {})[chain["block_chain"]] = index
    for name, inner in instances.items():
        if sorted(inner) != sorted(partition["chains"]):
            fail(f"{top_source}: {name} carries partition chains {sorted(inner)}, not {sorted(partition['chains'])}")
    if len(instances) != copies:
        fail(f"{top_source} runs chains through {len(instances)} partitions, and the top places {copies}")

    def domain_text(level):
        parts = []
        for name, (flops, chains, _) in level["domains"].items():
            parts.append(f"{name} {chains} ({count(flops)} flops)" if len(level["domains"]) > 1 else name)
        return ", ".join(parts)

    whole_domains = list(dict.fromkeys(list(top["domains"]) + list(partition["domains"])))
    rows = [
        [f"``{PARTITION}`` (each)", str(len(partition["chains"])), domain_text(partition),
         count(partition["flops"]), count(partition["longest"]), count(partition["lockups"]),
         ", ".join(f"``{name}`` {spans(instances[name].values())}" for name in sorted(instances))],
        ["``prp`` top", str(len(top["chains"])), domain_text(top), count(top["flops"]), count(top["longest"]),
         count(top["lockups"]), spans(top["chains"])],
        ["whole ``prp``", str(len(top["chains"]) + len(top["partition_chains"])), ", ".join(whole_domains),
         count(top["flops"] + copies * partition["flops"]), count(max(top["longest"], partition["longest"])),
         count(top["lockups"] + copies * partition["lockups"]),
         spans(list(top["chains"]) + list(top["partition_chains"]))],
    ]
    lines = grid_table(["Level", "Chains", "Domains", "Flops", "Longest", "Lockup latches", "Top ports"],
                       [16, 6, 24, 6, 7, 7, 26], rows)
    lines += [""] + paragraph(
        f"From each level's stitching report (``scan_chains.rpt``), with the whole processor as {copies} "
        f"partitions and the top. A chain's number is that of its ``scan_in`` and ``scan_out`` port at the top.")
    return [partition_source, top_source], lines


# Static IR drop (sign-off's ir check)

def ir_table(build_facts):
    rows = []
    sources = []
    for level in LEVELS:
        relative, report = build_facts["records"][level]
        check = report["checks"].get("ir")
        if not isinstance(check, dict) or not isinstance(check.get("items"), list):
            fail(f"{relative}: no ir check")
        drops = {}
        for item in check["items"]:
            name = item.get("name", "") if isinstance(item, dict) else ""
            if not name.startswith("drop/"):
                continue
            match = re.fullmatch(rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at .*", str(item.get("text")))
            if not match:
                fail(f"{relative}: ir item {name} does not parse: {item.get('text')!r}")
            drops[name[len("drop/"):]] = (match.group(1), match.group(2), match.group(3), item.get("status"))
        for net in ("VDD", "VSS"):
            if net not in drops:
                fail(f"{relative}: no ir item drop/{net}")
        worst = max(float(drops[net][0]) for net in ("VDD", "VSS"))
        if abs(worst - figure(build_facts["records"][level], "ir_drop_pct")) > 1e-4:
            fail(f"{relative}: figure ir_drop_pct is not the worse of the two rails")
        if drops["VDD"][1] != drops["VSS"][1]:
            fail(f"{relative}: the two rails have different limits")
        rows.append([f"``{level}``"] + [f"{fixed(drops[net][2], 2)} mV ({fixed(drops[net][0], 3)}%)"
                                        for net in ("VDD", "VSS")] + [f"{drops['VDD'][1]}%", check.get("status")])
        sources.append(relative)
    lines = simple_table([["Level", "``VDD``", "``VSS``", "Limit", "Check"]], rows)
    lines += [""] + paragraph("From sign-off's ``ir`` check, static, with ideal supplies at each level's own "
                              "pins and the workload's power at the typical corner.")
    return sources, lines


# Standard-cell power (scripts/idle_power) and the SRAMs (sign-off's power run)

def power_table(build, build_facts, copies):
    measured = {}
    sources = []
    for level in LEVELS:
        relative, passed, power = reports.idle_power(build, level)
        if not passed:
            fail(f"{relative}: the idle-power check failed, so its figures are not the strict ones")
        measured[level] = power
        sources.append(relative)
    limits = {power["idle_limit"] for power in measured.values()}
    if len(limits) != 1:
        fail(f"the idle-power logs give limits {sorted(limits)}")
    records = build_facts["records"]
    partition_power = figure(records[PARTITION], "power_mw")
    srams = {PARTITION: figure(records[PARTITION], "macro_power_mw"),
             "prp": figure(records["prp"], "macro_power_mw") - copies * partition_power}
    if min(srams.values()) < 0:
        fail(f"{records['prp'][0]}: the macros draw less than {copies} partitions at {partition_power} mW")

    def columns(key):
        partition, top = measured[PARTITION][key], measured["prp"][key]
        return [partition, top, copies * partition + top]

    full, idle = columns("full_power"), columns("idle_power")
    sram = [srams[PARTITION], srams["prp"], copies * srams[PARTITION] + srams["prp"]]
    rows = [
        ["standard cells, full load"] + [fixed(value, 2) for value in full],
        ["standard cells, idle"] + [fixed(value, 2) for value in idle],
        [f"idle share of full load (limit {limits.pop()}%)"] + [f"{fixed(100 * part / whole, 1)}%"
                                                               for part, whole in zip(idle, full)],
        ["SRAMs, sign-off's workload run"] + [fixed(value, 2) for value in sram],
        ["standard cells at full load and SRAMs"] + [fixed(a + b, 2) for a, b in zip(full, sram)],
    ]
    lines = simple_table([["Power (mW)", f"``{PARTITION}``", "``prp`` alone", "whole processor"]], rows)
    lines += [""] + paragraph(
        f"The standard cells are from the strict ``scripts/idle_power`` at the typical corner on the top "
        f"testbench's activity, and the partition column is that of ``{measured[PARTITION]['scope']}``. Both "
        f"levels passed. The SRAM row is sign-off's macro power, at the top less its {copies} partitions at the "
        f"partition's sign-off figure. The whole processor is {copies} partitions and the top, and its last row "
        f"joins two benches, so it is an estimate.")
    return sources + [records[level][0] for level in LEVELS], lines


# Hold cells (scripts/check_hold_buffers.tcl) and their classes (scripts/hold_closure.tcl)

HOLD_CLASS_TITLES = {
    "scan": "scan chains and lockup latches", "reset": "reset synchronizers and reset tree",
    "crossing": "crossings and synchronizers", "sram": "SRAM macro inputs", "partition": "partition ports",
    "host_fe": "host and front-end ports", "rest": "the rest",
}


def hold_table(build, build_facts, copies):
    buffers = {}
    closure = {}
    sources = []
    for level in LEVELS:
        relative, passed, values = reports.hold_buffers(build, level)
        if not passed:
            fail(f"{relative}: the hold-buffer check failed")
        record = build_facts["records"][level]
        if values["cells"] != figure(record, "placed_cells") or \
                abs(values["cell_area"] - figure(record, "cell_area_um2")) > 0.1:
            fail(f"{relative} counts {values['cells']} cells of {values['cell_area']} um2 and {record[0]} "
                 f"{figure(record, 'placed_cells')}, so one of them is of another database")
        buffers[level] = values
        sources.append(relative)
    for level in LEVELS:
        relative, passed, values = reports.hold_closure(build, level, "func")
        if not passed:
            fail(f"{relative}: hold closure failed")
        if values["hold_cells"] != buffers[level]["hold_cells"] or \
                abs(values["hold_area"] - buffers[level]["hold_area"]) > 0.1:
            fail(f"{relative} counts {values['hold_cells']} hold cells and checks/{level}/hold_buffers_{STAGE}.log "
                 f"{buffers[level]['hold_cells']}, so one of them is of another database")
        for name in HOLD_CLASS_TITLES:
            if name not in values["classes"]:
                fail(f"{relative}: no {name} class")
        if sum(entry["hold_cells"] for entry in values["classes"].values()) != values["hold_cells"]:
            fail(f"{relative}: the classes do not add up to {values['hold_cells']} hold cells")
        closure[level] = values
        sources.append(relative)
    limits = {values["limit"] for values in buffers.values()}
    if len(limits) != 1:
        fail(f"the hold-buffer logs give limits {sorted(limits)}")
    limit = limits.pop()

    def whole(key):
        return copies * buffers[PARTITION][key] + buffers["prp"][key]

    rows = []
    for label, cells, area, cell_area in (
            (f"``{PARTITION}``", *(buffers[PARTITION][key] for key in ("hold_cells", "hold_area", "cell_area"))),
            ("``prp`` alone", *(buffers["prp"][key] for key in ("hold_cells", "hold_area", "cell_area"))),
            ("whole processor", whole("hold_cells"), whole("hold_area"), whole("cell_area"))):
        rows.append([label, count(cells), fixed(area, 1), fixed(cell_area, 1), f"{fixed(100 * area / cell_area, 2)}%"])
    lines = simple_table([["Level", "Hold cells", "Area (um2)", "Standard-cell", "Share"],
                          ["", "", "", "area (um2)", f"(limit under {limit}%)"]], rows)
    lines += [""] + paragraph(
        f"The level rows are from ``scripts/check_hold_buffers.tcl`` on each level's {STAGE} database, and the "
        f"whole processor is {copies} partitions and the top.")

    class_rows = []
    for name, title in HOLD_CLASS_TITLES.items():
        entries = [closure[level]["classes"][name] for level in LEVELS]
        cells = [entry["hold_cells"] for entry in entries]
        shown = ["-" if entry["endpoints"] == 0 and entry["hold_cells"] == 0 else count(entry["hold_cells"])
                 for entry in entries]
        class_rows.append([title] + shown + [count(copies * cells[0] + cells[1])])
    totals = [closure[level]["hold_cells"] for level in LEVELS]
    class_rows.append(["all classes"] + [count(value) for value in totals] + [count(copies * totals[0] + totals[1])])
    lines += [""] + simple_table([["Class of endpoint", f"``{PARTITION}``", "``prp`` alone", "whole processor"]],
                                 class_rows)
    largest = {level: max(HOLD_CLASS_TITLES, key=lambda name: closure[level]["classes"][name]["hold_cells"])
               for level in LEVELS}
    delay = {level: (closure[level]["clock_delay_cells"], closure[level]["clock_delay_area"]) for level in LEVELS}
    lines += [""] + paragraph(
        f"The classes are from ``scripts/hold_closure.tcl`` in functional mode at the fast corner, on sign-off's "
        f"export and SPEF of each level. Each hold cell is charged once, to the endpoint with the least slack "
        f"that it feeds, and a dash marks a class that the level does not have. The largest class is "
        f"{HOLD_CLASS_TITLES[largest[PARTITION]]} in the partition and {HOLD_CLASS_TITLES[largest['prp']]} at "
        f"the top. The clock networks hold {count(delay[PARTITION][0])} delay cells in the partition and "
        f"{count(delay['prp'][0])} ({fixed(delay['prp'][1], 1)} um2) at the top, which are not hold cells and "
        f"are not counted.")
    return sources, lines


# The top's models against the routed top (make handoff-compare)

def compare_table(build, mode, corners):
    rows = []
    sources = []
    unpaired = set()
    for corner in corners:
        relative = f"handoff/prp/compare/{mode}_{corner}.txt"
        lines = read_lines(build, relative)
        found = match_all(lines, [
            ("title", r"Timing model prp_(\w+?)_(\w+)\.lib against the routed top, worst slack in ns"),
            ("tolerance", rf"without derates or uncertainty, tolerance ({NUMBER}) ns\. The partitions are timed "
                          r"through their"),
            ("estimate", r"Liberty views on both sides, so every figure is an estimate\."),
            ("blank", r""),
            ("columns", r"group +ports +check +clock +routed +model +difference +result +worst port, routed and model"),
            ("row", rf"(\S+) +(input|output) +(setup|hold) +(\S+) +({NUMBER}) +({NUMBER}) +({NUMBER})  "
                    r"(ok|FAIL) +(\S+) (\S+)"),
            ("no_path", r"(\S+) +(input|output) +(setup|hold) +no path ?"),
            ("status", r"handoff_compare: (passed, (\d+) checks compared|\d+ failures)"),
        ], relative)
        title = one(found, "title", relative, "the title line")
        if title.group(1) != mode or not title.group(2).startswith(f"{corner}_"):
            fail(f"{relative} compares the model prp_{title.group(1)}_{title.group(2)}, not {mode} at {corner}")
        tolerance = one(found, "tolerance", relative, "the tolerance line").group(1)
        one(found, "estimate", relative, "the estimate line")
        status = one(found, "status", relative, "the status line")
        checks = [match for key, match in found if key == "row"]
        if not checks:
            fail(f"{relative}: no compared group")
        if status.group(2) is None or int(status.group(2)) != len(checks):
            fail(f"{relative}: the status line {status.group(0)!r} does not match its {len(checks)} rows")
        worst = max(checks, key=lambda match: abs(number(match.group(7), relative)))
        unpaired.update(f"``{match.group(1)}`` {match.group(2)}s" for key, match in found if key == "no_path")
        rows.append([corner, str(len(checks)), fixed(abs(number(worst.group(7), relative)), 4),
                     f"{worst.group(3)} of ``{worst.group(1)}`` {worst.group(2)}s (``{worst.group(9)}``)",
                     tolerance, "passed"])
        sources.append(relative)
    lines = simple_table([["Corner", "Checks", "Largest", "Where", "Tolerance", "Result"],
                          ["", "", "difference (ns)", "", "(ns)", ""]], rows)
    text = (f"From ``make handoff-compare``, which times the top's ``{mode}`` models and the routed top port group "
            f"by port group, worst slack without derates or uncertainty. The partitions are timed through their "
            f"Liberty views on both sides, so every figure is an estimate.")
    if unpaired:
        text += f" These groups have no path in {mode} mode and are not compared: {', '.join(sorted(unpaired))}."
    lines += [""] + paragraph(text)
    return sources, lines


# All files, written only once every table is read

def generate(args):
    if not os.path.isdir(args.build):
        fail(f"missing build folder {args.build}")
    build_facts = provenance(args.build, args.release)
    files = {}
    sources, lines = build_table(build_facts)
    files["build.rst"] = (sources, lines, None)
    sources, lines = outline_table(args.build, args.tables, build_facts)
    files["outline.rst"] = (sources, lines, None)
    _, _, _, partitions = placement(args.tables, args.build)
    copies = len(partitions)
    for level in LEVELS:
        sources, lines, note = pin_table(args.build, args.tables, level)
        files[f"{level}_pins.rst"] = (sources, lines, note)
    files["clocks.rst"] = (*clock_table(args.build), None)
    files["scan.rst"] = (*scan_table(args.build, copies), None)
    files["ir.rst"] = (*ir_table(build_facts), None)
    files["power.rst"] = (*power_table(args.build, build_facts, copies), None)
    files["hold.rst"] = (*hold_table(args.build, build_facts, copies), None)
    files["compare.rst"] = (*compare_table(args.build, args.compare[0], args.compare[1:]), None)

    texts = {}
    for name, (sources, lines, note) in files.items():
        texts[name] = "\n".join(header(build_facts, sources, note) + lines) + "\n"
    os.makedirs(args.out, exist_ok=True)
    for name, text in texts.items():
        with open(os.path.join(args.out, name), "w") as stream:
            stream.write(text)
    return build_facts, sorted(texts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build",
                        help="build folder with prp_corr/, prp/, signoff/, checks/, hold-closure/ and handoff/")
    parser.add_argument("--tables", required=True,
                        help="folder with the pin tables and the top's placement from scripts/integration_tables.tcl")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--compare", nargs="+", default=["func", "slow", "fast"], metavar="MODE_AND_CORNERS",
                        help="mode and corners of make handoff-compare (default func slow fast)")
    parser.add_argument("--release", help="release name, which runs/release-NAME.rst must give with the commit")
    args = parser.parse_args()
    if len(args.compare) < 2:
        parser.error("--compare takes a mode and at least one corner")
    try:
        build_facts, names = generate(args)
    except FigureError as error:
        print(f"FAIL {error}")
        print("integration_doc: failed, nothing written")
        return 1
    print(f"integration_doc: {len(names)} tables of commit {build_facts['commit'][:7]} written to {args.out}: "
          f"{', '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
