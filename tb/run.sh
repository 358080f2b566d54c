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

# Swap in another copy of the lane when LANE_FILE names one, and another copy of the whole RTL folder, include files
# among them, when RTL_DIR does, through file lists written to the build folder
files=tb/bench.f
if [ -n "${LANE_FILE:-}" ] || [ -n "${RTL_DIR:-}" ]; then
  cp tb/rtl.f $out/rtl.f
  if [ -n "${LANE_FILE:-}" ]; then
    echo "lane taken from $LANE_FILE"
    sed -i "s|^rtl/agg_lane.sv\$|$LANE_FILE|" $out/rtl.f
    grep -qx "$LANE_FILE" $out/rtl.f || {
      echo "could not swap rtl/agg_lane.sv for $LANE_FILE in the file list"
      exit 1
    }
  fi
  if [ -n "${RTL_DIR:-}" ]; then
    echo "RTL taken from $RTL_DIR"
    sed -i -e "s|^rtl/|$RTL_DIR/|" -e "s|^+incdir+rtl\$|+incdir+$RTL_DIR|" $out/rtl.f
    ! grep -q -e '^rtl/' -e '^+incdir+rtl$' $out/rtl.f && grep -qx "+incdir+$RTL_DIR" $out/rtl.f || {
      echo "could not move the file list from rtl to $RTL_DIR"
      exit 1
    }
  fi
  sed "s|^-f tb/rtl.f\$|-f $out/rtl.f|" tb/bench.f > $out/bench.f
  grep -qx -- "-f $out/rtl.f" $out/bench.f || {
    echo "could not point the bench file list at $out/rtl.f"
    exit 1
  }
  files=$out/bench.f
fi

# Build with unknown values randomized, as sign-off does
echo "building the testbench for $banks banks in $out/obj"
verilator --binary --timing -Wno-fatal -j 4 --x-initial unique --x-assign unique -DFALAKRO_BANKS=$banks \
  --top-module falakro_agg_tb -f $files -o falakro_agg_tb --Mdir $out/obj > $out/build.log 2>&1 || {
  echo "build failed, see $out/build.log"
  exit 1
}

# Run the plusargs given as arguments, else every entry of the design description, with the core_clk period appended
rm -rf $out/runs
mkdir -p $out/runs
full_list=yes
if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > $out/runs.txt
  full_list=no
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

# Sum the lane request rule counts of each run over its lanes. A passed run must report all 8 lanes, and the whole
# list must wait, grant and reset a lane with a pending request at least once.
printf '%-32s %8s %8s %8s %8s %8s\n' "lane request rules" judged waiting granted resets pending
totals="0 0 0 0 0"
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  counts=$(awk '$1 == "LANE" && $2 == "RULES" { lanes++; for (i = 4; i < NF; i += 2) sum[$i] += $(i + 1) }
    END { printf "%d %d %d %d %d %d", lanes, sum["judged"], sum["waiting"], sum["granted"], sum["resets"],
          sum["resets_with_request"] }' "$out/runs/$name.log")
  set -- $counts
  lanes=$1
  shift
  printf '%-32s %8s %8s %8s %8s %8s\n' "$plusargs" "$@"
  totals=$(echo "$totals $*" | awk '{ for (i = 1; i <= 5; i++) printf "%d ", $i + $(i + 5) }')
  if [ "$lanes" -ne 8 ] && grep -qx 'BENCH PASS' "$out/runs/$name.log"; then
    echo "$plusargs passed but reported the request rules of $lanes lanes, not 8"
    failed=$((failed + 1))
  fi
done < $out/runs.txt
set -- $totals
printf '%-32s %8s %8s %8s %8s %8s\n' "all runs" "$@"
idle_rule=no
if [ $full_list = yes ] && { [ "$2" -eq 0 ] || [ "$3" -eq 0 ] || [ "$5" -eq 0 ]; }; then
  echo "the run list left a lane request rule without work"
  idle_rule=yes
fi

# Sum the reset view counts of each run: changes of the slave's core_held and core_ready judged, and falls of
# core_ready. A passed run must report the slave's checker, and the whole list must see a core reset there.
printf '%-32s %8s %8s\n' "reset view rule" judged resets
totals="0 0"
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  counts=$(awk '$1 == "RESET" && $2 == "VIEW" && $3 == "RULES" {
      reports++; for (i = 5; i < NF; i += 2) sum[$i] += $(i + 1) }
    END { printf "%d %d %d", reports, sum["judged"], sum["resets"] }' "$out/runs/$name.log")
  set -- $counts
  reports=$1
  shift
  printf '%-32s %8s %8s\n' "$plusargs" "$@"
  totals=$(echo "$totals $*" | awk '{ printf "%d %d", $1 + $3, $2 + $4 }')
  if [ "$reports" -ne 1 ] && grep -qx 'BENCH PASS' "$out/runs/$name.log"; then
    echo "$plusargs passed but reported the reset view rule $reports times, not once"
    failed=$((failed + 1))
  fi
done < $out/runs.txt
set -- $totals
printf '%-32s %8s %8s\n' "all runs" "$@"
if [ $full_list = yes ] && { [ "$1" -eq 0 ] || [ "$2" -eq 0 ]; }; then
  echo "the run list left the reset view rule without a change or a core reset"
  idle_rule=yes
fi

if [ $failed -ne 0 ]; then
  echo "$failed runs failed, logs in $out/runs"
  exit 1
fi
[ $idle_rule = no ] || exit 1
echo "all runs passed"
