#!/usr/bin/env bash
# usage: scripts/sweep_offsets.sh [-j JOBS] [FOLDER]    (defaults: 4 jobs, build/sweep)
set -u

jobs=4
while getopts "j:" option; do
  case "$option" in
    j) jobs="$OPTARG" ;;
    *) echo "usage: $0 [-j JOBS] [FOLDER]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

root="$(cd "$(dirname "$0")/.." && pwd)"
folder="${1:-$root/build/sweep}"
folder="$(mkdir -p "$folder" && cd "$folder" && pwd)" || exit 2
cd "$root" || exit 2

# 64 phases per sample and two samples per symbol
positions=128
# stimulus for 63,000 cycles covers the slowest lock of the reference model's sweep at seed 1
# (11 windows of 4,096 symbols) and 8,000 cycles of tracking after it
run_args="+test=workload +period_ns=0.888889 +cycles=63000 +lock_cycles=52000 +track_cycles=8000"

# bench with the internal probes as a second top level
read -r -a rtl < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
read -r -a bench < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || exit 2
echo "sweep: building in $folder/obj"
if ! verilator --binary --timing -Wno-fatal -j "$jobs" --Mdir "$folder/obj" -o sweep \
    "${rtl[@]}" sram/*.v sim/*.v "${bench[@]}" tb/renfrew_eq_tb_probes.v > "$folder/build.log" 2>&1; then
  tail -20 "$folder/build.log"
  echo "sweep: FAIL, the bench does not build"
  exit 1
fi

run_position() {
  local position=$1
  local offset
  offset=$(awk -v k="$position" 'BEGIN { printf "%.7f", k / 128 }')
  "$folder/obj/sweep" $run_args +offset="$offset" > "$folder/position_$position.log" 2>&1
  echo "$?" > "$folder/position_$position.rc"
}
export -f run_position
export folder run_args

rm -f "$folder"/position_*.log "$folder"/position_*.rc
seq 0 $((positions - 1)) | xargs -P "$jobs" -I{} bash -c 'run_position {}'

failed=0
for ((position = 0; position < positions; position++)); do
  log="$folder/position_$position.log"
  rate=$(sed -n 's/^FIGURE symbol_rate_mbd \([0-9.]*\)$/\1/p' "$log" 2>/dev/null | tail -1)
  drops=$(sed -n 's/^status: DROPS \([0-9]*\)$/\1/p' "$log" 2>/dev/null | tail -1)
  lock=$(sed -n 's/^status: tracking at cycle \([0-9]*\) .*/\1/p' "$log" 2>/dev/null | head -1)
  verdict=pass
  why=""
  if ! grep -qx "BENCH PASS" "$log" 2>/dev/null || grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict=FAIL
    why=$(grep -m1 "BENCH FAIL\|%Error" "$log" 2>/dev/null)
    [ -n "$why" ] || why="no verdict (exit $(cat "$folder/position_$position.rc" 2>/dev/null))"
  fi
  if [ "$rate" != "1125.000" ] || [ "$drops" != "0" ]; then
    verdict=FAIL
  fi
  [ "$verdict" = pass ] || failed=$((failed + 1))
  printf "position %3d/128: rate %s MBd, drops %s, tracking from cycle %s, %s%s\n" "$position" \
    "${rate:-none}" "${drops:-none}" "${lock:-none}" "$verdict" "${why:+ ($why)}"
done

if [ "$failed" -eq 0 ]; then
  echo "sweep: PASS, all $positions positions deliver 1125.000 MBd with no drop"
  exit 0
fi
echo "sweep: FAIL, $failed of $positions positions miss 1125.000 MBd, drop a symbol or fail the bench"
exit 1
