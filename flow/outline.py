#!/usr/bin/env python3
"""Derive the partition and die outlines from the synthesized areas.

The partitions are sized to 52% (cells and SRAMs over the footprint), the top
to 50% (its own cells and SRAMs over the core less the four footprints), and
the die is 3:2. Cell areas count each flop as its scan twin and leave out the
buffers that ABC adds, which the floorplan removes.

    flow/outline.py [--partition STAT.json] [--top STAT.json]

Without a top netlist the top's cells are taken at the plan's 250,000 um2.
"""
import argparse
import json
import math
import os
import re

PARTITION_UTILIZATION = 0.52
TOP_UTILIZATION = 0.50
ASPECT = 1.5
CHANNEL = 40.0
# The core's lower edge must lie on the row grid counted from the die's origin
DIE_MARGIN = (10.08, 11.34)
PARTITION_MARGIN = (4.80, 3.78)
SITE = 0.48
ROW = 3.78
PLANNED_TOP_CELL_AREA = 250000.0

PARTITION_SRAMS = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 2}
TOP_SRAMS = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": 2,
    "RM_IHPSG13_1P_512x32_c2_bm_bist": 2,
    "RM_IHPSG13_1P_64x64_c2_bm_bist": 1,
}
FLOP = "sg13g2_dfrbp_1"
SCAN_FLOP = "sg13g2_sdfrbp_1"

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(PDK, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LEF = os.path.join(PDK, "sg13g2_sram", "lef")


def cell_areas():
    text = open(CELL_LIB).read()
    pattern = re.compile(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)')
    return {name: float(area) for name, area in pattern.findall(text)}


def sram_size(name):
    text = open(os.path.join(SRAM_LEF, name + ".lef")).read()
    width, height = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text).groups()
    return float(width), float(height)


def sram_area(srams):
    return sum(count * math.prod(sram_size(name)) for name, count in srams.items())


def synthesized(path, areas):
    """Logic cells and their area with scan flops, ABC buffers, ties and macros left out."""
    cells = json.load(open(path))["design"]["num_cells_by_type"]
    count = 0
    area = 0.0
    flops = 0
    for name, number in cells.items():
        if name not in areas:
            continue
        if name.startswith("sg13g2_buf_") or name.startswith("sg13g2_tie"):
            continue
        if name == FLOP:
            flops += number
            name = SCAN_FLOP
        count += number
        area += number * areas[name]
    return count, flops, area




def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", default="build/prp_corr/reports/ihp-sg13g2/prp_corr/base/synth_stat.json")
    parser.add_argument("--top", default="build/prp/reports/ihp-sg13g2/prp/base/synth_stat.json")
    args = parser.parse_args()
    areas = cell_areas()

    # Partition footprint
    corr_cells, corr_flops, corr_cell_area = synthesized(args.partition, areas)
    corr_sram_area = sram_area(PARTITION_SRAMS)
    footprint = (corr_cell_area + corr_sram_area) / PARTITION_UTILIZATION

    # Top contents
    if os.path.exists(args.top):
        top_cells, top_flops, top_cell_area = synthesized(args.top, areas)
        top_source = "synthesized"
    else:
        top_cells, top_flops, top_cell_area = 0, 0, PLANNED_TOP_CELL_AREA
        top_source = "planned"
    top_sram_area = sram_area(TOP_SRAMS)

    # Die at 3:2 around four footprints and the top at 50%
    core_area = 4 * footprint + (top_cell_area + top_sram_area) / TOP_UTILIZATION
    core_width = math.sqrt(ASPECT * core_area)
    die_width = snap_up(core_width + 2 * DIE_MARGIN[0], 2 * SITE)
    die_height = snap_up(die_width / ASPECT, ROW)
    core_width = die_width - 2 * DIE_MARGIN[0]
    core_height = die_height - 2 * DIE_MARGIN[1]

    # Two partitions across the core with a channel of at most 40 um, then the band
    partition_width = snap_up((core_width - CHANNEL) / 2, SITE)
    partition_height = snap_up(footprint / partition_width, ROW)
    channel = core_width - 2 * partition_width
    band = core_height - 2 * partition_height

    partition_area = partition_width * partition_height
    partition_utilization = (corr_cell_area + corr_sram_area) / partition_area
    top_free = core_width * core_height - 4 * partition_area
    top_utilization = (top_cell_area + top_sram_area) / top_free

    rows = [
        ("prp_corr logic cells (no ABC buffers, no ties)", f"{corr_cells:,}"),
        ("prp_corr flops, counted as " + SCAN_FLOP, f"{corr_flops:,}"),
        ("prp_corr cell area with scan", f"{corr_cell_area:,.0f} um2"),
        ("prp_corr SRAM area", f"{corr_sram_area:,.0f} um2"),
        ("prp_corr footprint at 52%", f"{footprint:,.0f} um2"),
        (f"prp cell area with scan ({top_source})", f"{top_cell_area:,.0f} um2"),
        ("prp logic cells (no ABC buffers, no ties)", f"{top_cells:,}"),
        ("prp SRAM area", f"{top_sram_area:,.0f} um2"),
        ("core: four footprints plus the top at 50%", f"{core_area:,.0f} um2"),
        ("die at 3:2", f"{die_width:.2f} by {die_height:.2f} um"),
        ("partition", f"{partition_width:.2f} by {partition_height:.2f} um"),
        ("centre channel", f"{channel:.2f} um"),
        ("band", f"{band:.2f} um"),
        ("partition utilization", f"{100 * partition_utilization:.1f}%"),
        ("top utilization", f"{100 * top_utilization:.1f}%"),
    ]
    width = max(len(name) for name, _ in rows)
    value_width = max(len(value) for _, value in rows)
    rule = "=" * width + "  " + "=" * value_width
    print(rule)
    for name, value in rows:
        print(f"{name:<{width}}  {value}")
    print(rule)
    print()
    print("flow/prp_corr/config.mk:")
    print(f"  DIE_AREA = 0 0 {partition_width:.2f} {partition_height:.2f}")
    print(f"  CORE_AREA = {PARTITION_MARGIN[0]:.2f} {PARTITION_MARGIN[1]:.2f} "
          f"{partition_width - PARTITION_MARGIN[0]:.2f} {partition_height - PARTITION_MARGIN[1]:.2f}")
    print("flow/prp/config.mk:")
    print(f"  DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"  CORE_AREA = {DIE_MARGIN[0]:.2f} {DIE_MARGIN[1]:.2f} "
          f"{die_width - DIE_MARGIN[0]:.2f} {die_height - DIE_MARGIN[1]:.2f}")


if __name__ == "__main__":
    main()
