#!/usr/bin/env bash
# Whether the top's setup round is kept: prints "keep" where the round's
# extraction after routing gives a worst setup slack no worse than its
# input's, "drop" where it is worse; fails on a log without the round's
# summary (FLW-0949).
#
#   flow/prp/eco_setup_keep.sh LOG
#
# The round repairs on the global route's estimates, and after RSZ-0074 on
# placement estimates (FLW-0976), which can be far off: at f390013 the
# round predicted +0.256 ns and its routed result read -0.179 ns against
# +0.043 ns at its input. A dropped round leaves the stage's input, which
# the routed ECO before it has repaired in both modes, as the stage's output.
set -euo pipefail
if [[ $# -ne 1 ]]; then
  echo "usage: $0 LOG" >&2
  exit 2
fi
log=$1
if [[ ! -f $log ]]; then
  echo "eco_setup_keep: no log at $log" >&2
  exit 1
fi
line=$(grep 'FLW-0949\] func: worst setup' "$log" | tail -1 || true)
if [[ ! $line =~ worst\ setup\ (-?[0-9]+\.[0-9]+)\ -\>\ (-?[0-9]+\.[0-9]+)\ ns ]]; then
  echo "eco_setup_keep: no setup summary (FLW-0949) in $log" >&2
  exit 1
fi
before=${BASH_REMATCH[1]}
after=${BASH_REMATCH[2]}
if awk -v a="$after" -v b="$before" 'BEGIN { exit !(a < b) }'; then
  echo "eco_setup_keep: setup $before -> $after ns, round dropped" >&2
  echo drop
else
  echo "eco_setup_keep: setup $before -> $after ns, round kept" >&2
  echo keep
fi
