#!/usr/bin/env bash
# usage: checks/convergence.sh [-j JOBS] [-a PLUSARG]... FOLDER
set -u

jobs=4
extra=()
while getopts "j:a:" option; do
  case "$option" in
    j) jobs="$OPTARG" ;;
    a) extra+=("$OPTARG") ;;
    *) echo "usage: $0 [-j JOBS] [-a PLUSARG]... FOLDER" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] || { echo "usage: $0 [-j JOBS] [-a PLUSARG]... FOLDER" >&2; exit 2; }

root="$(cd "$(dirname "$0")/.." && pwd)"
folder="$(mkdir -p "$1" && cd "$1" && pwd)" || exit 2
cd "$root" || exit 2

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "convergence: FAIL, $tool is missing"; echo FAIL; exit 1; }
done

read -r -a rtl < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
read -r -a bench < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || exit 2
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 2

echo "convergence: building in $folder/obj"
if ! verilator --binary --timing -Wno-fatal -j "$jobs" --Mdir "$folder/obj" -o convergence_bench \
    "${rtl[@]}" sram/*.v sim/*.v "${bench[@]}" > "$folder/build.log" 2>&1; then
  tail -20 "$folder/build.log"
  echo "convergence: FAIL, the bench does not build"
  echo FAIL
  exit 1
fi

# the bench's own watchdog ends a run that hangs long before the time-out
log="$folder/run.log"
start=$(date +%s)
timeout 300 "$folder/obj/convergence_bench" +test=convergence "${extra[@]}" +period_ns="$period" > "$log" 2>&1
status=$?
echo "convergence: +test=convergence${extra[*]:+ ${extra[*]}} ran for $(( $(date +%s) - start )) s, exit $status"

grep "^test \|^model: \|^status: tracking\|^convergence: \|^check: EVM\|^check: [0-9]* symbols equal" "$log"
grep -m4 "BENCH FAIL\|%Error" "$log"
first=$(sed -n 's/^FIGURE evm_first_256_percent \([0-9.]*\)$/\1/p' "$log" | tail -1)
last=$(sed -n 's/^FIGURE evm_last_8192_percent \([0-9.]*\)$/\1/p' "$log" | tail -1)

if [ -z "$first" ] || [ -z "$last" ]; then
  echo "convergence: FAIL, the run gave no EVM figure"
  echo FAIL
  exit 1
fi
echo "FIGURE convergence_evm_first_256_percent $first"
echo "FIGURE convergence_evm_percent $last"
if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
  echo "convergence: PASS, EVM $last% at 90,000 cycles after align_start, $first% over the first 256 tracking outputs"
  echo PASS
  exit 0
fi
echo "convergence: FAIL, EVM $last% at 90,000 cycles after align_start, $first% over the first 256 tracking outputs"
echo FAIL
exit 1
