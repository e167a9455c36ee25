#!/usr/bin/env bash
# Sign-off of the routed design: the signoff command for both speed grades, then the project's own scripts. Every
# check runs even when an earlier one fails, and the exit status is 1 if any of them failed.
#
# Both configurations judge the same build (build/flow): dagupan_dir at 1.0 GHz, then dagupan_dir_fast at 1.1 GHz
# on build/design_fast.json, which the script remakes first. Each gets one of three runs, chosen from its own rows
# in runs/signoff.csv (first column) and in signoff/pending, in this order:
#   record run     no rows in runs/signoff.csv, or RECORD=1 is set: signoff run --record writes its figures there.
#                  It is not a release run: commit the file, then run 'make signoff-release' on the same build.
#   plain run      the grade is listed open: signoff run with neither --record nor --release, since the release bars
#                  allow nothing open. A grade is listed open when a row of signoff/pending has a key whose name part
#                  (before the first colon, where * matches anything) matches the configuration's name, for example
#                  dagupan_dir_fast:timing. Rows without a colon are the project's own scripts.
#   release bars   otherwise: signoff run --release, which compares the figures with the rows.
# A run passes on SIGNOFF PASS, and a record or plain run of a grade that is listed open also on SIGNOFF OPEN.
#
# With --release-only (make signoff-release) both configurations get the release bars and nothing is built. Their
# rows must be in runs/signoff.csv and committed. A grade that is listed open fails them.
set -u
cd "$(dirname "$0")/.."

release_only=0
if [ "${1:-}" = "--release-only" ]; then
  release_only=1
fi
configs=(dagupan_dir dagupan_dir_fast)
record_file=runs/signoff.csv
pending_file=signoff/pending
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
    summary+=("$(printf '%-16s PASS  %5d s  %s' "$name" $((SECONDS - start)) "$logs/$name.log")")
  else
    summary+=("$(printf '%-16s FAIL  %5d s  %s' "$name" $((SECONDS - start)) "$logs/$name.log")")
    failed=1
  fi
}

# The release bars compare with the committed record, so uncommitted rows stop them.
if [ $release_only = 1 ] && git rev-parse --git-dir > /dev/null 2>&1 && \
    ! git diff --quiet HEAD -- $record_file 2> /dev/null; then
  echo "signoff: $record_file differs from the commit; commit the recorded figures before the release bars" >&2
  exit 1
fi

listed_open() {
  local key pattern
  [ -f $pending_file ] || return 1
  while read -r key _; do
    case $key in
      ''|'#'*) continue ;;
      *:*) ;;
      *) continue ;;
    esac
    pattern=${key%%:*}
    case $1 in
      $pattern) return 0 ;;
    esac
  done < $pending_file
  return 1
}

# kind of run for each configuration
declare -A run_kind open
for name in "${configs[@]}"; do
  open[$name]=0
  if listed_open "$name"; then
    open[$name]=1
  fi
  recorded=0
  if grep -q "^$name," $record_file 2> /dev/null; then
    recorded=1
  fi
  if [ $release_only = 1 ]; then
    if [ $recorded = 0 ]; then
      echo "signoff: $record_file has no rows for $name, so there is nothing for the release bars to compare" \
        "with; run 'make signoff' first and commit the file" >&2
      exit 1
    fi
    run_kind[$name]=release
  elif [ "${RECORD:-0}" = 1 ] || [ $recorded = 0 ]; then
    run_kind[$name]=record
  elif [ ${open[$name]} = 1 ]; then
    run_kind[$name]=plain
  else
    run_kind[$name]=release
  fi
done

# The fast grade's design description follows design.json.
if ! make --no-print-directory build/design_fast.json > "$logs/design_fast.log" 2>&1; then
  cat "$logs/design_fast.log" >&2
  echo "signoff: build/design_fast.json could not be made" >&2
  exit 1
fi

# signoff command, one configuration after the other
# The command exits 0 on OPEN as well, so its verdict in report.json decides.
for name in "${configs[@]}"; do
  suffix=${name#dagupan_dir}
  accepted="'PASS'"
  if [ ${open[$name]} = 1 ] && [ "${run_kind[$name]}" != release ]; then
    accepted="'PASS', 'OPEN'"
  fi
  case ${run_kind[$name]} in
    record) flags=(--record) out=build/signoff/full$suffix ;;
    plain) flags=() out=build/signoff/full$suffix ;;
    release) flags=(--release) out=build/signoff/release$suffix ;;
  esac
  if [ "$name" = dagupan_dir_fast ]; then
    flags+=(-D flow=build/flow)
  fi
  run_check "signoff$suffix" bash -c "signoff run signoff/$name.toml --out $out ${flags[*]}; \
    test -f $out/report.json && python3 -c \"import json,sys; \
    sys.exit(json.load(open('$out/report.json'))['verdict'] not in ($accepted,))\""
done

run_check scan_shift bash tests/scan_shift.sh build/flow/final.v build/flow/reports/scan_chains.txt
run_check xcheck bash tests/xcheck.sh
run_check final_checks env CHECK_ODB=build/flow/final.odb \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_final.tcl

printf '%s\n' "${summary[@]}"

# what each configuration got, plainly, with its verdict line
for name in "${configs[@]}"; do
  suffix=${name#dagupan_dir}
  verdict=$(grep '^SIGNOFF ' "$logs/signoff$suffix.log" 2> /dev/null | tail -n 1)
  case ${run_kind[$name]} in
    record)
      echo "RECORD RUN for $name, not a release: ${verdict:-no verdict}; its figures are in $record_file." \
        "Commit the file, then run 'make signoff-release' on this build for the release bars." ;;
    plain)
      echo "PLAIN RUN for $name, not a release, as it is listed open in $pending_file: ${verdict:-no verdict}" ;;
    release)
      if [ ${open[$name]} = 1 ]; then
        echo "RELEASE BARS for $name (signoff run --release), which it fails while it is listed open in" \
          "$pending_file: ${verdict:-no verdict}"
      else
        echo "RELEASE BARS for $name (signoff run --release): ${verdict:-no verdict}"
      fi ;;
  esac
done
exit $failed
