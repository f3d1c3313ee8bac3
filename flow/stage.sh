#!/usr/bin/env bash
# Runs one flow stage unless the content of its inputs is what it was last time.
#   flow/stage.sh STAMP OUTPUT INPUT... -- COMMAND...
# The checkout is laid anew each session, so file dates say nothing here.
set -euo pipefail

stamp=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
shift

digest=$(sha256sum -- "${inputs[@]}" | sed "s|$PWD/||" | sha256sum | cut -d' ' -f1)
name=$(basename "$stamp" .sha256)

if [[ -f $stamp && -f $output && $(cat "$stamp") == "$digest" ]]; then
  echo "$name: inputs unchanged, $output kept"
  exit 0
fi

rm -f "$stamp"
echo "$name: running"
"$@"
if [[ ! -f $output ]]; then
  echo "$name: $output was not written" >&2
  exit 1
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
