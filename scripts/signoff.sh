#!/usr/bin/env bash
# Sign-off of the routed design: the signoff command, then the project's own scripts. Every check runs even when an
# earlier one fails, and the exit status is 1 if any of them failed.
set -u
cd "$(dirname "$0")/.."

out=build/signoff/full
logs=build/signoff/own
mkdir -p "$logs"
failed=0
summary=()

run_check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    summary+=("$(printf '%-14s PASS  %5d s  %s' "$name" $((SECONDS - start)) "$logs/$name.log")")
  else
    summary+=("$(printf '%-14s FAIL  %5d s  %s' "$name" $((SECONDS - start)) "$logs/$name.log")")
    failed=1
  fi
}

# The first whole run has no recorded figures to compare with, so it writes them to runs/signoff.csv, which is then
# committed; every later run compares with that file.
record=""
if [ ! -f runs/signoff.csv ]; then
  record="--record"
fi

# The signoff command exits 0 on OPEN as well, so its verdict in report.json decides.
run_check signoff bash -c "signoff run signoff/dagupan_dir.toml --out $out $record; test -f $out/report.json && \
  python3 -c \"import json,sys; sys.exit(json.load(open('$out/report.json'))['verdict'] != 'PASS')\""
run_check scan_shift bash tests/scan_shift.sh build/flow/final.v build/flow/reports/scan_chains.txt
run_check xcheck bash tests/xcheck.sh
run_check final_checks env CHECK_ODB=build/flow/final.odb \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_final.tcl

tail -n 1 "$logs/signoff.log"
printf '%s\n' "${summary[@]}"
exit $failed
