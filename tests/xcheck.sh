#!/bin/sh
# Four-state simulation of the RTL with Icarus Verilog: no control output is unknown after reset
set -e
cd "$(dirname "$0")/.."
build=${XCHECK_BUILD:-build/xcheck}
mkdir -p "$build"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# the SRAM models give unknown read data where the macro's is undefined
iverilog -g2012 -o "$build/xcheck.vvp" -s dir_xcheck_tb \
  tb/dir_tb_pkg.sv tb/models/*.v $files tests/xcheck_tb.sv > "$build/compile.log" 2>&1 || {
  cat "$build/compile.log"
  echo "XCHECK FAIL: compile"
  exit 1
}
vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1 || true
cat "$build/xcheck.log"
if grep -q '^XCHECK PASS' "$build/xcheck.log"; then
  exit 0
fi
grep -q '^XCHECK FAIL' "$build/xcheck.log" || echo "XCHECK FAIL: no verdict"
exit 1
