#!/bin/sh
# Testbench runs in Verilator

set -u
cd "$(dirname "$0")/.."
out=build/tb
mkdir -p $out

# Build with unknown values randomized, as sign-off does
echo "building the testbench in $out/obj"
verilator --binary --timing -Wno-fatal -j 4 --x-initial unique --x-assign unique \
  --top-module falakro_agg_tb -f tb/bench.f -o falakro_agg_tb --Mdir $out/obj > $out/build.log 2>&1 || {
  echo "build failed, see $out/build.log"
  exit 1
}

# Run the plusargs given as arguments, else every entry of design.json, with the core_clk period appended
rm -rf $out/runs
mkdir -p $out/runs
if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > $out/runs.txt
else
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $out/runs.txt
fi
failed=0
start=$(date +%s.%N)
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  $out/obj/falakro_agg_tb $plusargs +period_ns=0.941 > "$out/runs/$name.log" 2>&1
  run_end=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$out/runs/$name.log" | tail -n 1)
  printf '%-32s %6.2f s  %s\n' "$plusargs" "$(echo "$run_end - $run_start" | bc)" "${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
done < $out/runs.txt
end=$(date +%s.%N)
printf 'all runs: %.2f s\n' "$(echo "$end - $start" | bc)"

grep -h '^FIGURE' $out/runs/*.log | grep -v 'FIGURE cycles' | sort -u
if [ $failed -ne 0 ]; then
  echo "$failed runs failed, logs in $out/runs"
  exit 1
fi
echo "all runs passed"
