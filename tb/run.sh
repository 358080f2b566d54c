#!/bin/sh
# Testbench runs in Verilator

set -u
cd "$(dirname "$0")/.."

# Pick the design: BANKS=16 runs falakro_agg_2k with the runs of design_2k.json. OUT moves the build folder.
banks=${BANKS:-8}
case $banks in
  8) design=design.json; out=${OUT:-build/tb} ;;
  16) design=design_2k.json; out=${OUT:-build/tb_2k} ;;
  *) echo "BANKS must be 8 or 16"; exit 1 ;;
esac
mkdir -p $out

# Build with unknown values randomized, as sign-off does
echo "building the testbench for $banks banks in $out/obj"
verilator --binary --timing -Wno-fatal -j 4 --x-initial unique --x-assign unique -DFALAKRO_BANKS=$banks \
  --top-module falakro_agg_tb -f tb/bench.f -o falakro_agg_tb --Mdir $out/obj > $out/build.log 2>&1 || {
  echo "build failed, see $out/build.log"
  exit 1
}

# Run the plusargs given as arguments, else every entry of the design description, with the core_clk period appended
rm -rf $out/runs
mkdir -p $out/runs
if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > $out/runs.txt
else
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $design \
    > $out/runs.txt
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
  printf '%-32s %6.2f s  %s\n' "$plusargs" "$(awk "BEGIN { print $run_end - $run_start }")" "${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
done < $out/runs.txt
end=$(date +%s.%N)
printf 'all runs: %.2f s\n' "$(awk "BEGIN { print $end - $start }")"

grep -h '^FIGURE' $out/runs/*.log | grep -v 'FIGURE cycles' | sort -u
if [ $failed -ne 0 ]; then
  echo "$failed runs failed, logs in $out/runs"
  exit 1
fi
echo "all runs passed"
