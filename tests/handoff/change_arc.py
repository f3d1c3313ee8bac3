#!/usr/bin/env python3
"""Copy of a Liberty model with one timing arc of one pin moved by a given time."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--pin", required=True)
parser.add_argument("--type", required=True, help="timing_type of the arc, for example setup_rising")
parser.add_argument("--add-ns", type=float, required=True)
args = parser.parse_args()

text = open(args.source).read()
start = text.find(f'pin("{args.pin}")')
if start < 0:
    sys.exit(f"no pin {args.pin} in {args.source}")
end = text.find("\n    pin(", start + 1)
block = text[start:end]
arc = re.search(r"timing\(\) \{\n(?:(?!timing\(\)).)*?timing_type : " + re.escape(args.type) + r";.*?\n      \}\n",
                block, re.S)
if not arc:
    sys.exit(f"no {args.type} arc on {args.pin}")


def shift(match):
    values = [f"{float(value) + args.add_ns:.5f}" for value in match.group(1).split(",")]
    return f'values("{",".join(values)}")'


changed = re.sub(r'values\("([^"]*)"\)', shift, arc.group(0))
block = block[:arc.start()] + changed + block[arc.end():]
open(args.output, "w").write(text[:start] + block + text[end:])
print(f"{args.pin} {args.type} moved by {args.add_ns} ns")
