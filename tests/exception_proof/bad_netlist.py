#!/usr/bin/env python3
"""Write a copy of a placed netlist with one fault that the exception proof must refuse."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def find(text, pattern):
    for match in INSTANCE.finditer(text):
        if re.search(pattern, match.group(3)):
            return match
    sys.exit(f"bad_netlist: no instance matches {pattern}")


def connections(match):
    return dict(CONNECTION.findall(match.group(4)))


def rewrite(text, match, cell, pins):
    body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    line = f"{match.group(1)}{cell} {match.group(3)} ({body});"
    return text[:match.start()] + line + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["scan-enable", "unscanned", "first-stage-data", "renamed", "truncated"])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()
    text = arguments.netlist.read_text()

    # First stage of a crossing synchronizer, and of the reset synchronizer
    crossing = r"(?<!reset)_sync\S*/sync_stage1_q_reg"
    reset = r"reset_sync/sync_stage1_q_reg"

    if arguments.fault == "scan-enable":
        # The scan enable taken from the functional reset net, which case analysis leaves free
        match = find(text, crossing)
        pins = connections(match)
        pins["SCE"] = pins["RESET_B"]
        text = rewrite(text, match, match.group(2), pins)
    elif arguments.fault == "unscanned":
        # A plain flop in place of the scan flop, as before scan insertion
        match = find(text, crossing)
        pins = {pin: net for pin, net in connections(match).items() if pin not in ("SCD", "SCE")}
        text = rewrite(text, match, match.group(2).replace("sdfrbp", "dfrbp"), pins)
    elif arguments.fault == "first-stage-data":
        # The reset synchronizer's first stage loads the reset net instead of its tie
        match = find(text, reset)
        pins = connections(match)
        pins["D"] = pins["RESET_B"]
        text = rewrite(text, match, match.group(2), pins)
    elif arguments.fault == "renamed":
        # Synchronizer stages under other names, so the constraints' pin sets come up empty
        text = text.replace("/sync_stage", "/stage")
    elif arguments.fault == "truncated":
        text = text[: len(text) // 2]

    arguments.output.write_text(text)


if __name__ == "__main__":
    main()
