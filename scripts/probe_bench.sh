#!/usr/bin/env bash
# usage: scripts/probe_bench.sh [-j JOBS] [-r RTL_FILE]... [-t TEST] [FOLDER]    (defaults: 4 jobs, build/probes)
#   -r builds RTL_FILE in place of the design's file of the same name, -t runs only +test=TEST
set -u

jobs=4
replacements=()
only=""
while getopts "j:r:t:" option; do
  case "$option" in
    j) jobs="$OPTARG" ;;
    r) replacements+=("$(realpath "$OPTARG")") || exit 2 ;;
    t) only="$OPTARG" ;;
    *) echo "usage: $0 [-j JOBS] [-r RTL_FILE]... [-t TEST] [FOLDER]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

root="$(cd "$(dirname "$0")/.." && pwd)"
folder="${1:-$root/build/probes}"
folder="$(mkdir -p "$folder" && cd "$folder" && pwd)" || exit 2
cd "$root" || exit 2

# the bench's own runs, with the probes on the rtl's internal points as a second top level;
# sign-off's bench may not reach inside the design, so these run here only
read -r -a rtl < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
read -r -a bench < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || exit 2
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') || exit 2
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 2
[ "${#runs[@]}" -gt 0 ] || { echo "probes: FAIL, design.json names no run"; exit 1; }

# replaced files and the chosen run
for replacement in "${replacements[@]}"; do
  found=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$(basename "$replacement")" ]; then
      rtl[$index]="$replacement"
      found=1
    fi
  done
  [ "$found" -eq 1 ] || { echo "probes: FAIL, design.json has no file named $(basename "$replacement")"; exit 1; }
  echo "probes: $(basename "$replacement") from $replacement"
done
if [ -n "$only" ]; then
  mapfile -t runs < <(printf '%s\n' "${runs[@]}" | grep -x -- "+test=$only")
  [ "${#runs[@]}" -eq 1 ] || { echo "probes: FAIL, design.json has no run +test=$only"; exit 1; }
fi

echo "probes: building in $folder/obj"
if ! verilator --binary --timing -Wno-fatal -j "$jobs" --Mdir "$folder/obj" -o probe_bench \
    "${rtl[@]}" sram/*.v sim/*.v "${bench[@]}" tb/renfrew_eq_tb_probes.v > "$folder/build.log" 2>&1; then
  tail -20 "$folder/build.log"
  echo "probes: FAIL, the bench does not build"
  exit 1
fi

run_one() {
  local index=$1
  local args=$2
  timeout 300 "$folder/obj/probe_bench" $args +period_ns="$period" > "$folder/run_$index.log" 2>&1
  echo "$?" > "$folder/run_$index.rc"
}
export -f run_one
export folder period

rm -f "$folder"/run_*.log "$folder"/run_*.rc
for index in "${!runs[@]}"; do
  printf '%s\0%s\0' "$index" "${runs[$index]}"
done | xargs -0 -n 2 -P "$jobs" bash -c 'run_one "$0" "$1"'

failed=0
for index in "${!runs[@]}"; do
  log="$folder/run_$index.log"
  if grep -qx "BENCH PASS" "$log" 2>/dev/null && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "probes: ${runs[$index]}: pass"
  else
    failed=$((failed + 1))
    echo "probes: ${runs[$index]}: FAIL $(grep -m1 "BENCH FAIL\|%Error" "$log" 2>/dev/null)"
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "probes: PASS, ${#runs[@]} runs"
  exit 0
fi
echo "probes: FAIL, $failed of ${#runs[@]} runs"
exit 1
