#!/usr/bin/env bash
# Bench runs over clock pairs and seeds, on the RTL as it stands or on a copy with a fault patch
#
#   bash tests/bench_sweep.sh [--patch FILE] [--out DIR] [--jobs N] --tests "halt resets" \
#     --pairs "1.0/2.5 0.909/2.5 0.909" --seeds "1 2 3"
#
# A pair is core/fabric period in ns; a pair without a fabric period leaves the bench's default of 2.5 core
# periods. Every run prints one line. Without --patch every run must pass; with it every run must fail, and a run
# that passes is listed as missed.
set -u
cd "$(dirname "$0")/.."

patch_file=
out=build/sweep
jobs=4
tests=
pairs=
seeds=1
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --tests) tests=$2; shift 2 ;;
    --pairs) pairs=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    *) echo "bench_sweep: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ -z "$tests" ] || [ -z "$pairs" ]; then
  echo "bench_sweep: --tests and --pairs are needed" >&2
  exit 2
fi

# source copy, with the fault planted when one is given
rm -rf "$out"
mkdir -p "$out/logs"
cp -r rtl tb model design.json "$out/"
if [ -n "$patch_file" ]; then
  if ! patch -p1 --batch --silent -d "$out" < "$patch_file"; then
    echo "bench_sweep: $patch_file does not apply" >&2
    exit 1
  fi
fi

# the bench as the signoff command builds it: Verilator, timing on, zero-delay cells
rtl=$(python3 -c "import json;print(' '.join(json.load(open('$out/design.json'))['files']))")
bench=$(python3 -c "import json;print(' '.join(json.load(open('$out/design.json'))['bench']['files']))")
(
  cd "$out"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$jobs" --Mdir obj -Itb -Irtl -Imodel --top-module dagupan_dir_tb \
    tb/dir_tb_pkg.sv tb/models/*.v $rtl $bench -o bench
) > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }

# one line per run
run_one() {
  local out=$1 test=$2 pair=$3 seed=$4
  local core=${pair%%/*}
  local args="+test=$test +seed=$seed +period_ns=$core"
  local name="$test-$core"
  local fabric=-
  if [ "$pair" != "$core" ]; then
    fabric=${pair#*/}
    args="$args +fabric_period_ns=$fabric"
    name="$name-${pair#*/}"
  fi
  name="$name-$seed"
  local log=$out/logs/$name.log
  local start=$SECONDS
  timeout 600 "$out/obj/bench" +verilator+seed+$seed $args > "$log" 2>&1
  local verdict=FAIL
  # Verilator's own report follows the bench's last line
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  fi
  local detail
  detail=$(grep -m 1 -E '^(halt offsets|BENCH FAIL)' "$log")
  printf '%-5s %-9s core %-6s fabric %-6s seed %-3s %4d s  %s\n' "$verdict" "$test" "$core" \
    "$fabric" "$seed" $((SECONDS - start)) "$detail"
}
export -f run_one

for test in $tests; do
  for pair in $pairs; do
    for seed in $seeds; do
      echo "$out $test $pair $seed"
    done
  done
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ | sort -k2,2 -k4,4 -k6,6 -k8,8n | tee "$out/summary.txt"

total=$(wc -l < "$out/summary.txt")
passed=$(grep -c '^PASS' "$out/summary.txt")
if [ -n "$patch_file" ]; then
  echo "sweep: $((total - passed)) of $total runs caught $(basename "$patch_file"), $passed missed"
  [ "$passed" -eq 0 ] && [ "$total" -gt 0 ]
else
  echo "sweep: $passed of $total runs passed"
  [ "$passed" -eq "$total" ] && [ "$total" -gt 0 ]
fi
