#!/usr/bin/env bash
# The global-route gate on a stitched database, with one of its conditions made to fail
#
#   bash tests/grt_gate.sh setup|ports [STITCH_ODB] [OUT]
#
# The stitched database's scan chain list (reports/scan_chains.txt beside it, or in build/flow) is read too.
#
# setup raises the pending table's setup margin at the gate's reading to 300 ps, so the reading falls below 0.
# ports lowers the port-register limit at the gate's reading to 5 ps. The repairs before the gate run unchanged.
# The test passes only if the stage fails, prints its gate miss and leaves no 5_1_grt.odb.
set -u
cd "$(dirname "$0")/.."

case=${1:-}
stitch=${2:-build/flow/4_5_stitch.odb}
out=${3:-build/grt_gate_$case}
case $case in
  setup) hook='set ::table_setup_margin 300' ;;
  ports) hook='set ::port_skew_limit 5.0' ;;
  *) echo "grt_gate: give setup or ports" >&2; exit 2 ;;
esac
chains=$(dirname "$stitch")/reports/scan_chains.txt
[ -f "$chains" ] || chains=build/flow/reports/scan_chains.txt
for file in "$stitch" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "grt_gate: $file is missing" >&2
    exit 1
  fi
done

# a copy of the stage with the hook just ahead of the gate's readings
rm -rf "$out"
mkdir -p "$out/reports"
ln -s "$(realpath "$stitch")" "$out/4_5_stitch.odb"
cp "$chains" "$out/reports/scan_chains.txt"
script=$out/global_route.tcl
marker='^set port_registers_over '
if ! grep -q "$marker" flow/global_route.tcl; then
  echo "grt_gate: the gate's port-register reading is not in flow/global_route.tcl" >&2
  exit 1
fi
sed "/$marker/i $hook" flow/global_route.tcl > "$script"

FLOW_BUILD=$out FLOW_SDC=${FLOW_SDC:-constraints/func.sdc} CORE_PERIOD_PS=${CORE_PERIOD_PS:-909} \
  MAX_DELAY_PS=${MAX_DELAY_PS:-909} openroad -no_init -no_splash -threads "${NUM_CORES:-4}" -exit "$script" \
  > "$out/grt.log" 2>&1
status=$?
grep -E '^(grt:|port registers global route, end)' "$out/grt.log"

if [ $status -eq 0 ]; then
  echo "grt_gate: MISSED, the stage ended with status 0"
  exit 1
fi
if ! grep -q '^grt: gate failed' "$out/grt.log"; then
  echo "grt_gate: MISSED, the stage failed (status $status) without its gate line"
  exit 1
fi
if [ -e "$out/5_1_grt.odb" ]; then
  echo "grt_gate: MISSED, 5_1_grt.odb was written"
  exit 1
fi
echo "grt_gate: caught ($case), status $status, no 5_1_grt.odb"
