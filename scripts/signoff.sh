#!/usr/bin/env bash
# Sign-off of the routed design: the signoff command, then the project's own scripts. Every check runs even when
# an earlier one fails, and the exit status is 1 if any of them failed.
#
# The configuration (dagupan_dir) gets one of two sign-off runs, and the script says which:
#   record run     the configuration has no rows in runs/signoff.csv, or RECORD=1 is set: the run writes its
#                  figures there (signoff run --record). It is not a release run: commit the file, then run
#                  'make signoff-release' on the same build.
#   release bars   the configuration has rows: signoff run --release, which compares the figures with the rows and
#                  allows nothing open.
# With --release-only (make signoff-release) it gets the release bars and nothing is built, and the recorded rows
# must be there and committed.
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

# The release bars compare with the committed record, so uncommitted rows stop them.
if [ $release_only = 1 ] && git rev-parse --git-dir > /dev/null 2>&1 && \
    ! git diff --quiet HEAD -- $record_file 2> /dev/null; then
  echo "signoff: $record_file differs from the commit; commit the recorded figures before the release bars" >&2
  exit 1
fi

# record run or release bars
if grep -q "^dagupan_dir," $record_file 2> /dev/null; then
  recorded=1
else
  recorded=0
fi
if [ $release_only = 1 ] && [ $recorded = 0 ]; then
  echo "signoff: $record_file has no rows for dagupan_dir, so there is nothing for the release bars to compare" \
    "with; run 'make signoff' first and commit the file" >&2
  exit 1
fi
if [ $release_only = 0 ] && { [ "${RECORD:-0}" = 1 ] || [ $recorded = 0 ]; }; then
  run_kind=record
  run_flag=--record
else
  run_kind=release
  run_flag=--release
  # The release bars write to a folder of their own, so a record run's results stay beside them.
  out=build/signoff/release
fi

# The signoff command exits 0 on OPEN as well, so its verdict in report.json decides.
run_check signoff bash -c "signoff run signoff/dagupan_dir.toml --out $out $run_flag; test -f $out/report.json && \
  python3 -c \"import json,sys; sys.exit(json.load(open('$out/report.json'))['verdict'] != 'PASS')\""
run_check scan_shift bash tests/scan_shift.sh build/flow/final.v build/flow/reports/scan_chains.txt
run_check xcheck bash tests/xcheck.sh
run_check final_checks env CHECK_ODB=build/flow/final.odb \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_final.tcl

printf '%s\n' "${summary[@]}"
# what was run, plainly, with the verdict line
verdict=$(grep '^SIGNOFF ' "$logs/signoff.log" 2> /dev/null | tail -n 1)
if [ $run_kind = record ]; then
  echo "RECORD RUN for dagupan_dir, not a release: ${verdict:-no verdict}; its figures are in $record_file." \
    "Commit the file, then run 'make signoff-release' on this build for the release bars."
else
  echo "RELEASE BARS for dagupan_dir (signoff run --release): ${verdict:-no verdict}"
fi
exit $failed
