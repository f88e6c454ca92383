#!/bin/bash
# ----------------------------------------------------------------------------
# run_bench.sh : testbench runs with their verdicts and times
# ----------------------------------------------------------------------------
#
# usage: run_bench.sh BINARY RUNS_FILE PERIOD_NS LOG_DIR

set -u

binary=$1
runs=$2
period=$3
logs=$4
budget=40

mkdir -p "$logs"
failed=0
total=0

printf '%-28s %-6s %8s\n' run result seconds
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed -e 's/+//g' -e 's/ /,/g')
  log=$logs/$name.log

  start=$(date +%s.%N)
  timeout 120 "$binary" $plusargs +period_ns="$period" > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # Verilator's own report follows $finish on lines that begin with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf '%-28s %-6s %8.2f\n' "$name" "$result" "$seconds"
  grep -h -e '^FIGURE' -e '^BENCH FAIL' "$log" | sed 's/^/    /'
done < "$runs"

printf '%-28s %-6s %8.2f\n' total "" "$total"
if [ "$(echo "$total > $budget" | bc)" = 1 ]; then
  echo "the runs take more than $budget s together"
  failed=1
fi
exit $failed
