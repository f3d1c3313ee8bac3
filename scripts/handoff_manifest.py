#!/usr/bin/env python3
"""Hand-off records: run a command for one output, and list every output of a level."""
import argparse
import hashlib
import json
import os
import shlex
import subprocess
import sys

RECORDS = "records"


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + (" dirty" if status.strip() else "")


def run(args):
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("FAIL no command")
    for path in args.database:
        if not os.path.exists(path):
            sys.exit(f"FAIL missing input {path}")
    folder = args.records
    os.makedirs(folder, exist_ok=True)
    name = os.path.basename(args.output)
    if os.path.exists(args.output):
        os.remove(args.output)

    # Tool output goes to a log beside the record
    log = os.path.join(folder, name + ".log")
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0:
        if os.path.exists(args.output):
            os.remove(args.output)
        sys.exit(f"FAIL {name}: exit {status}, see {log}")
    if not os.path.isfile(args.output) or os.path.getsize(args.output) == 0:
        sys.exit(f"FAIL {name}: not written, see {log}")

    # The scripts' own summary lines, for example whether a GDS was copied or merged
    with open(log) as file:
        summary = [line.strip() for line in file if line.startswith("handoff_")]
    record = {
        "database": args.database,
        "commit": commit(),
        "command": shlex.join(command),
    }
    if summary:
        record["summary"] = summary
    with open(os.path.join(folder, name + ".json"), "w") as file:
        json.dump(record, file, indent=1)
    print(f"handoff: {args.output}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write(args):
    folder = args.folder
    records = os.path.join(folder, RECORDS)
    if not os.path.isdir(records):
        sys.exit(f"FAIL no records in {folder}")
    entries = []
    missing = []
    outputs = sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name)))
    outputs += sorted(os.path.join("sdc", name) for name in os.listdir(os.path.join(folder, "sdc")))
    for name in outputs:
        if name == os.path.basename(args.output):
            continue
        record_path = os.path.join(records, os.path.basename(name) + ".json")
        if not os.path.exists(record_path):
            missing.append(name)
            continue
        with open(record_path) as file:
            record = json.load(file)
        entries.append({"file": name, "sha256": sha256(os.path.join(folder, name)), **record})
    for name in args.expect:
        if name not in outputs:
            missing.append(f"{name} (not built)")
    if missing:
        sys.exit("FAIL no record or no file: " + ", ".join(missing))

    manifest = {"level": args.level, "commit": commit(), "files": entries}
    if args.estimate:
        manifest["estimates"] = args.estimate
    with open(args.output, "w") as file:
        json.dump(manifest, file, indent=1)
        file.write("\n")
    print(f"handoff: {args.output}, {len(entries)} files")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="action", required=True)
runner = commands.add_parser("run")
runner.add_argument("output")
runner.add_argument("--records", required=True)
runner.add_argument("--database", action="append", default=[])
runner.add_argument("command", nargs=argparse.REMAINDER)
writer = commands.add_parser("write")
writer.add_argument("folder")
writer.add_argument("output")
writer.add_argument("--level", required=True)
writer.add_argument("--expect", nargs="*", default=[])
writer.add_argument("--estimate", action="append", default=[])
arguments = parser.parse_args()
{"run": run, "write": write}[arguments.action](arguments)
