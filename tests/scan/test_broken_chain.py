#!/usr/bin/env python3
"""scan_shift_sim must fail a netlist in which one chain is broken."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SIMULATION = ROOT / "scripts" / "scan_shift_sim"
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def scan_pins(text):
    """Pins of every scan flop (net, start and end in the text, and the text itself), and the buffers
    and delay cells."""
    flops = {}
    buffers = {}
    for instance in INSTANCE.finditer(text):
        pins = {}
        for pin in PIN.finditer(instance.group(3)):
            offset = instance.start(3) + pin.start(2)
            pins[pin.group(1)] = (pin.group(2).strip(), offset, offset + len(pin.group(2)), pin.group(2))
        if instance.group(1).startswith("sg13g2_sdf"):
            flops[instance.group(2).strip()] = pins
        elif instance.group(1).startswith(("sg13g2_buf_", "sg13g2_dlygate")) and "A" in pins and "X" in pins:
            buffers.setdefault(pins["A"][0], []).append(pins["X"][0])
    return flops, buffers


def chain_flops(flops, buffers, scan_in):
    """Flops of the chain that starts at scan_in, in order, up to the first lockup latch.
    Placement buffers long chain wires and hold repair adds delay cells, so each step
    searches through both."""
    by_scan_data = {pins["SCD"][0]: name for name, pins in flops.items() if "SCD" in pins}
    order = []
    net = scan_in
    while True:
        reached = [net]
        found = None
        while reached and found is None:
            net = reached.pop()
            found = by_scan_data.get(net)
            reached += buffers.get(net, [])
        if found is None:
            return order
        order.append(found)
        net = flops[found]["Q"][0]


def swapped(text, flops, buffers, chain):
    order = chain_flops(flops, buffers, f"scan_in[{chain}]")
    if len(order) < 300:
        sys.exit(f"test_broken_chain: chain {chain} has only {len(order)} flops before a lockup latch")
    first, second = flops[order[100]]["SCD"], flops[order[300]]["SCD"]
    for target, source in sorted(((first, second), (second, first)), key=lambda pair: -pair[0][1]):
        text = text[:target[1]] + source[3] + text[target[2]:]
    return text, f"SCD of {order[100]} and {order[300]} swapped"


def cut(text, flops, buffers, chain):
    order = chain_flops(flops, buffers, f"scan_in[{chain}]")
    if len(order) < 200:
        sys.exit(f"test_broken_chain: chain {chain} has only {len(order)} flops before a lockup latch")
    target = flops[order[200]]["SCD"]
    return text[:target[1]] + "1'b0" + text[target[2]:], f"SCD of {order[200]} tied low"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist of prp_corr")
    parser.add_argument("--report", required=True, help="its chain report")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    flops, buffers = scan_pins(text)
    failures = 0
    for name, breaker, chain in (("swapped", swapped, 1), ("cut", cut, 2)):
        broken, change = breaker(text, flops, buffers, chain)
        case = work / name
        case.mkdir(exist_ok=True)
        netlist = case / Path(args.netlist).name
        netlist.write_text(broken)
        result = subprocess.run([sys.executable, str(SIMULATION), "--netlist", str(netlist),
                                 "--report", args.report, "--work", str(case)],
                                capture_output=True, text=True)
        lines = result.stdout.splitlines()
        failed_chains = [line for line in lines if line.startswith("FAIL chain ")]
        passed_chains = [line for line in lines if line.startswith("PASS chain ")]
        expected = result.returncode != 0 and len(failed_chains) == 1 \
            and failed_chains[0].startswith(f"FAIL chain {chain} ") and len(passed_chains) >= 1
        failures += not expected
        print(f"{'PASS' if expected else 'FAIL'} {name}: {change}; scan_shift_sim exited {result.returncode}, "
              f"{len(failed_chains)} chain failed, {len(passed_chains)} passed")
        if not expected:
            print(result.stdout + result.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
