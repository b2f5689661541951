#!/usr/bin/env bash
# usage: checks/align_assert.sh [-j JOBS] [-p SED_SCRIPT] FOLDER
set -u

jobs=4
plant=""
while getopts "j:p:" option; do
  case "$option" in
    j) jobs="$OPTARG" ;;
    p) plant="$OPTARG" ;;
    *) echo "usage: $0 [-j JOBS] [-p SED_SCRIPT] FOLDER" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] || { echo "usage: $0 [-j JOBS] [-p SED_SCRIPT] FOLDER" >&2; exit 2; }

root="$(cd "$(dirname "$0")/.." && pwd)"
folder="$(mkdir -p "$1" && cd "$1" && pwd)" || exit 2
cd "$root" || exit 2

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "align-assert: FAIL, $tool is missing"; exit 1; }
done

read -r -a rtl < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
read -r -a bench < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || exit 2
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 2
run=$(python3 -c 'import json; print(" ".join(a for a in json.load(open("design.json"))["bench"]["plusargs"] if a == "+test=deskew_behind"))') || exit 2
[ -n "$run" ] || { echo "align-assert: FAIL, design.json has no deskew_behind run"; exit 1; }

# the planted variant reads a copy of lane_align under the folder
if [ -n "$plant" ]; then
  [ -f "$plant" ] || { echo "align-assert: FAIL, no such sed script: $plant"; exit 1; }
  mkdir -p "$folder/rtl"
  sed -f "$plant" rtl/lane_align.v > "$folder/rtl/lane_align.v" || exit 1
  if cmp -s rtl/lane_align.v "$folder/rtl/lane_align.v"; then
    echo "align-assert: FAIL, $plant changes nothing in lane_align"
    exit 1
  fi
  rtl=("${rtl[@]/#rtl\/lane_align.v/$folder/rtl/lane_align.v}")
fi

echo "align-assert: building in $folder/obj"
if ! verilator --binary --timing --assert -Wno-fatal -j "$jobs" --Mdir "$folder/obj" -o align_bench \
    "${rtl[@]}" sram/*.v sim/*.v "${bench[@]}" > "$folder/build.log" 2>&1; then
  tail -20 "$folder/build.log"
  echo "align-assert: FAIL, the bench does not build"
  exit 1
fi

# three random power-up states and one of all ones, each from its own seed
starts=("+verilator+rand+reset+2 +verilator+seed+1" "+verilator+rand+reset+2 +verilator+seed+2"
  "+verilator+rand+reset+2 +verilator+seed+3" "+verilator+rand+reset+1")

rm -f "$folder"/start_*.log "$folder"/start_*.rc
for index in "${!starts[@]}"; do
  ( timeout 300 "$folder/obj/align_bench" $run +period_ns="$period" ${starts[$index]} > "$folder/start_$index.log" 2>&1
    echo "$?" > "$folder/start_$index.rc" ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
done
wait

failed=0
for index in "${!starts[@]}"; do
  log="$folder/start_$index.log"
  rc=$(cat "$folder/start_$index.rc" 2>/dev/null || echo missing)
  assertion=$(grep -m1 "Assertion failed" "$log" 2>/dev/null)
  if [ "$rc" = 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "align-assert: $run ${starts[$index]}: pass"
  else
    failed=$((failed + 1))
    echo "align-assert: $run ${starts[$index]}: FAIL, exit $rc ${assertion:-$(grep -m1 "BENCH FAIL\|%Error" "$log" 2>/dev/null)}"
  fi
done

echo "FIGURE align_assert_starts_failed $failed"
if [ "$failed" -eq 0 ]; then
  echo "align-assert: PASS, ${#starts[@]} starts"
  echo PASS
  exit 0
fi
echo "align-assert: FAIL, $failed of ${#starts[@]} starts"
echo FAIL
exit 1
