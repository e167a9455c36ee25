#!/usr/bin/env bash
# Sign-off of the routed design: the signoff command, then the project's own scripts, then the same for the ECO
# revision built on it. Every check runs even when an earlier one fails, and the exit status is 1 if any of them
# failed.
#
# Each configuration (dagupan_dir, then dagupan_dir_eco) gets one of two sign-off runs, and the script says which:
#   record run     the configuration has no rows in runs/signoff.csv, or RECORD=1 is set: the run writes its
#                  figures there (signoff run --record). It is not a release run: commit the file, then run
#                  'make signoff-release' on the same build.
#   release bars   the configuration has rows: signoff run --release, which compares the figures with the rows and
#                  allows nothing open.
# With --release-only (make signoff-release) every configuration gets the release bars and nothing is built: the
# ECO stages are not rerun, and the recorded rows must be there and committed.
set -u
cd "$(dirname "$0")/.."

release_only=0
if [ "${1:-}" = "--release-only" ]; then
  release_only=1
fi
record_file=runs/signoff.csv
out=build/signoff/full
logs=build/signoff/own
if [ $release_only = 1 ]; then
  logs=build/signoff/own-release
fi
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

# which sign-off run a configuration gets: its name, then "record" or "release"
declare -A run_kind
choose_run() {
  local name=$1
  if [ $release_only = 1 ]; then
    if ! grep -q "^$name," $record_file 2> /dev/null; then
      echo "signoff: $record_file has no rows for $name, so there is nothing for the release bars to compare with;" \
        "run 'make signoff' first and commit the file" >&2
      exit 1
    fi
    run_kind[$name]=release
  elif [ "${RECORD:-0}" = 1 ] || ! grep -q "^$name," $record_file 2> /dev/null; then
    run_kind[$name]=record
  else
    run_kind[$name]=release
  fi
}

# The release bars compare with the committed record, so uncommitted rows stop them.
if [ $release_only = 1 ] && git rev-parse --git-dir > /dev/null 2>&1 && \
    ! git diff --quiet HEAD -- $record_file 2> /dev/null; then
  echo "signoff: $record_file differs from the commit; commit the recorded figures before the release bars" >&2
  exit 1
fi

# the signoff command's options for each kind of run
run_flag() {
  if [ "${run_kind[$1]}" = record ]; then echo "--record"; else echo "--release"; fi
}

# The signoff command exits 0 on OPEN as well, so its verdict in report.json decides.
verdict_of() {
  echo "test -f $1/report.json && \
    python3 -c \"import json,sys; sys.exit(json.load(open('$1/report.json'))['verdict'] != 'PASS')\""
}

choose_run dagupan_dir
choose_run dagupan_dir_eco
# Release bars write to their own folders, so a record run's results stay beside them.
if [ "${run_kind[dagupan_dir]}" = release ]; then
  out=build/signoff/release
fi
run_check signoff bash -c "signoff run signoff/dagupan_dir.toml --out $out $(run_flag dagupan_dir); $(verdict_of $out)"
run_check scan_shift bash tests/scan_shift.sh build/flow/final.v build/flow/reports/scan_chains.txt
run_check xcheck bash tests/xcheck.sh
run_check final_checks env CHECK_ODB=build/flow/final.odb \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_final.tcl

# The ECO revision (halt on error): the metal-only change on this database, its final stage and views, then its own
# sign-off configuration and the project's own scripts on its database. Its figures are recorded under their own
# name in the same file.
eco=build/eco
eco_out=build/signoff/eco
if [ "${run_kind[dagupan_dir_eco]}" = release ]; then
  eco_out=build/signoff/eco-release
fi
if [ $release_only = 0 ]; then
  run_check eco_build make --no-print-directory eco-src eco-synth eco-final eco-views
fi
run_check eco_signoff bash -c "signoff run eco/dagupan_dir_eco.toml -D eco=$eco --out $eco_out \
  $(run_flag dagupan_dir_eco); $(verdict_of $eco_out)"
run_check eco_scan_shift bash tests/scan_shift.sh $eco/flow/final.v $eco/flow/reports/scan_chains.txt
run_check eco_xcheck bash $eco/src/tests/xcheck.sh
run_check eco_final_checks env FLOW_BUILD=$eco/flow CHECK_ODB=$eco/flow/final.odb \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_final.tcl

printf '%s\n' "${summary[@]}"
# what was run, plainly, with each configuration's verdict line
for name in dagupan_dir dagupan_dir_eco; do
  log=$logs/signoff.log
  [ $name = dagupan_dir_eco ] && log=$logs/eco_signoff.log
  verdict=$(grep '^SIGNOFF ' "$log" 2> /dev/null | tail -n 1)
  if [ "${run_kind[$name]}" = record ]; then
    echo "RECORD RUN for $name, not a release: ${verdict:-no verdict}; its figures are in $record_file." \
      "Commit the file, then run 'make signoff-release' on this build for the release bars."
  else
    echo "RELEASE BARS for $name (signoff run --release): ${verdict:-no verdict}"
  fi
done
exit $failed
