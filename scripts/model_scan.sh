#!/usr/bin/env bash
# usage: scripts/model_scan.sh [-j JOBS] [-p FIRST-LAST] [-m SED_FILE] FIRST_SEED LAST_SEED [FOLDER]
#   runs the reference model's test=cma at each timing position (k/128 symbol, default 0-127) for each
#   seed and sums up the lock and the tracking episode; fails on a drop or skip in tracking
set -u

jobs=4
positions="0-127"
model_sed=""
while getopts "j:p:m:" option; do
  case "$option" in
    j) jobs="$OPTARG" ;;
    p) positions="$OPTARG" ;;
    m) model_sed="$OPTARG" ;;
    *) echo "usage: $0 [-j JOBS] [-p FIRST-LAST] [-m SED_FILE] FIRST_SEED LAST_SEED [FOLDER]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || { echo "usage: $0 [-j JOBS] [-p FIRST-LAST] [-m SED_FILE] FIRST_SEED LAST_SEED [FOLDER]" >&2; exit 2; }
first_seed=$1
last_seed=$2
first_position=${positions%-*}
last_position=${positions#*-}

root="$(cd "$(dirname "$0")/.." && pwd)"
folder="${3:-$root/build/model_scan}"
folder="$(mkdir -p "$folder" && cd "$folder" && pwd)" || exit 2
cd "$root" || exit 2

# a bad input is a sed script applied to a copy of the model
model=model/renfrew_eq_model.v
if [ -n "$model_sed" ]; then
  sed -f "$model_sed" "$model" > "$folder/renfrew_eq_model.v" || exit 2
  if cmp -s "$model" "$folder/renfrew_eq_model.v"; then
    echo "model_scan: FAIL, $model_sed changes nothing"
    exit 1
  fi
  model="$folder/renfrew_eq_model.v"
fi

echo "model_scan: building in $folder/obj"
if ! verilator --binary -j "$jobs" -Wno-fatal -Mdir "$folder/obj" --top-module model_selftest_tb \
    model/model_selftest_tb.v "$model" > "$folder/build.log" 2>&1; then
  tail -20 "$folder/build.log"
  echo "model_scan: FAIL, the self-test does not build"
  exit 1
fi

run_case() {
  local seed=$1 position=$2 offset
  offset=$(awk -v k="$position" 'BEGIN { printf "%.7f", k / 128 }')
  "$folder/obj/Vmodel_selftest_tb" +test=cma +seed="$seed" +offset="$offset" > "$folder/run_${seed}_${position}.log" 2>&1
}
export -f run_case
export folder

rm -f "$folder"/run_*.log
for ((seed = first_seed; seed <= last_seed; seed++)); do
  for ((position = first_position; position <= last_position; position++)); do
    echo "$seed $position"
  done
done | xargs -P "$jobs" -n 2 bash -c 'run_case "$0" "$1"'

python3 - "$folder" "$first_seed" "$last_seed" "$first_position" "$last_position" <<'EOF'
import re, sys
folder, first_seed, last_seed, first_position, last_position = sys.argv[1], *map(int, sys.argv[2:])
lock = re.compile(r'^lock after (\d+) windows at cycle (-?\d+)', re.M)
track = re.compile(r'^tracking: entry (\S+), position (\S+) to (\S+) samples, drops (\d+), tracking skips (\d+)$', re.M)
runs = faults = unread = 0
latest = (0, 0, None)
fall = rise = (-9.0, (0, 0))
lowest = (9.0, (0, 0))
highest = (-9.0, (0, 0))
for seed in range(first_seed, last_seed + 1):
    for position in range(first_position, last_position + 1):
        case = (seed, position)
        try:
            text = open(f'{folder}/run_{seed}_{position}.log').read()
        except OSError:
            text = ''
        a, b = lock.search(text), track.search(text)
        if not a or not b or int(a.group(2)) < 0:
            unread += 1
            print(f'model_scan: seed {seed} position {position}: no lock or no tracking line')
            continue
        runs += 1
        windows, cycle = int(a.group(1)), int(a.group(2))
        entry, low, high = (float(b.group(i)) for i in (1, 2, 3))
        if int(b.group(4)) or int(b.group(5)):
            faults += 1
            print(f'model_scan: seed {seed} position {position}: drops {b.group(4)}, tracking skips {b.group(5)}')
        if cycle > latest[1]:
            latest = (windows, cycle, case)
        fall = max(fall, (entry - low, case))
        rise = max(rise, (high - entry, case))
        lowest = min(lowest, (low, case))
        highest = max(highest, (high, case))
print(f'model_scan: {runs} runs, seeds {first_seed} to {last_seed}, positions {first_position} to {last_position}')
print(f'model_scan: latest lock after {latest[0]} windows at cycle {latest[1]} (seed, position {latest[2]})')
print(f'model_scan: largest fall {fall[0]:.3f} {fall[1]}, largest rise {rise[0]:.3f} {rise[1]}')
print(f'model_scan: tracking position {lowest[0]:.3f} {lowest[1]} to {highest[0]:.3f} {highest[1]}')
print(f'model_scan: {faults} runs with a drop or tracking skip, {unread} runs unread')
if faults or unread:
    print('model_scan: FAIL')
    sys.exit(1)
print('model_scan: PASS')
EOF
