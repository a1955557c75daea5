#!/bin/sh
# Cycle-exact comparison of two revisions
#
# Usage: compare_traces.sh BASE_BENCH ECO_BENCH OUT_DIR < plusargs
# Each input line holds the plusargs of one run. The base bench runs with
# +revision=1. The revision byte of an ID read is the one intended difference,
# so it is masked in both traces.

base_bench=$1
eco_bench=$2
out=$3
mkdir -p "$out"
rm -f "$out/failed"

# Keep the trace lines and mask the revision byte of ID answers
trace_of() {
  grep '^TRACE ' "$1" | awk '$2 == "reg" && $4 == "1" && $6 == "0" && $7 ~ /^0[0-3]$/ { $5 = substr($5, 1, 4) "--" substr($5, 7, 2) } { print }'
}

verdict_of() {
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^TRACE ' -e '^ *$' "$1" | tail -1)
  [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$1"
}

tr -d '"' | while read -r args; do
  [ -n "$args" ] || continue
  name=$(echo "$args" | sed 's/^+test=//; s/ +/_/g; s/=//g')
  echo "comparing $name"

  # Run both revisions with the trace on
  $base_bench $args +revision=1 +trace +period_ns=0.833 > "$out/$name.base.log" 2>&1
  $eco_bench $args +trace +period_ns=0.833 > "$out/$name.eco.log" 2>&1
  trace_of "$out/$name.base.log" > "$out/$name.base.trace"
  trace_of "$out/$name.eco.log" > "$out/$name.eco.trace"

  # Judge the runs, then the traces
  status=same
  verdict_of "$out/$name.base.log" || status="base run failed"
  verdict_of "$out/$name.eco.log" || status="$status, ECO run failed"
  lines=$(wc -l < "$out/$name.base.trace")
  if [ "$lines" -eq 0 ]; then
    status="no trace"
  elif ! cmp -s "$out/$name.base.trace" "$out/$name.eco.trace"; then
    first=$(diff "$out/$name.base.trace" "$out/$name.eco.trace" | grep -m 2 '^[<>]' | tr '\n' ' ')
    status="traces differ: $first"
  fi
  if [ "$status" = same ]; then
    echo "same  $name  $lines lines"
  else
    echo "FAIL  $name  $status"
    echo "$name" >> "$out/failed"
  fi
done

[ ! -f "$out/failed" ] || { echo "differing runs: $(tr '\n' ' ' < "$out/failed")"; exit 1; }
echo "every run is cycle-exact"
