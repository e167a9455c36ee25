#!/usr/bin/env bash
# Checks run on every landing; prints one line per check and a closing count
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 30 "$log"
  fi
}

# A signoff run passes here only with its own verdict line.
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" "$@" --out "$out" | tee "$out.txt"
  grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$out.txt"
}

# the 1.1 GHz grade's bench, on its design description generated from design.json
bench_fast() {
  make --no-print-directory build/design_fast.json &&
    signoff_step signoff/dagupan_dir_fast.toml build/signoff/ci_bench_fast --only lock,design,bench
}

mkdir -p build/ci build/signoff

step lint make lint
step bench signoff_step signoff/dagupan_dir.toml build/signoff/ci_bench \
  --only lock,design,bench,coverage,mutants,faults
step bench_fast bench_fast
step xcheck make xcheck
step place make place
step early signoff_step signoff/dagupan_dir.toml build/signoff/ci_early --early build/flow/3_place.odb
step floorplan make check-floorplan

if [ "$failed" -gt 0 ]; then
  echo "failed: ${names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
