#!/usr/bin/env bash
# Sign-off of the routed design: the signoff command, then the project's own scripts, then the same for the ECO
# revision built on it. Every check runs even when an earlier one fails, and the exit status is 1 if any of them
# failed.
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

# The ECO revision (halt on error): the metal-only change on this database, its final stage and views, then its own
# sign-off configuration and the project's own scripts on its database. Its figures are recorded under their own
# name in the same file.
eco=build/eco
eco_out=build/signoff/eco
eco_record=""
if ! grep -q '^dagupan_dir_eco,' runs/signoff.csv 2> /dev/null; then
  eco_record="--record"
fi
run_check eco_build make --no-print-directory eco-src eco-synth eco-final eco-views
run_check eco_signoff bash -c "signoff run eco/dagupan_dir_eco.toml -D eco=$eco --out $eco_out $eco_record; \
  test -f $eco_out/report.json && \
  python3 -c \"import json,sys; sys.exit(json.load(open('$eco_out/report.json'))['verdict'] != 'PASS')\""
run_check eco_scan_shift bash tests/scan_shift.sh $eco/flow/final.v $eco/flow/reports/scan_chains.txt
run_check eco_xcheck bash $eco/src/tests/xcheck.sh
run_check eco_final_checks env FLOW_BUILD=$eco/flow CHECK_ODB=$eco/flow/final.odb \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_final.tcl

tail -n 1 "$logs/signoff.log"
tail -n 1 "$logs/eco_signoff.log"
printf '%s\n' "${summary[@]}"
exit $failed
