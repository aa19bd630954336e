#!/usr/bin/env bash
# usage: scripts/xcheck.sh [RTL FILE...]
# Four-state reset check in Icarus. With no arguments the RTL is the file list of design.json.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/xcheck
mkdir -p "$work"

if [ $# -gt 0 ]; then
  rtl=("$@")
else
  read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
fi

# The kit's SRAM model is copied with its messages off and its memory declared before use,
# because Icarus cannot bind the array where the model first names it.
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
  -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
  -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' \
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v"

rm -f "$work/xcheck.vvp" "$work/xcheck.log"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s rich_pid_xcheck_tb -o "$work/xcheck.vvp" \
    tb/rich_pid_xcheck_tb.sv "${rtl[@]}" "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    -l "$kit/sky130_fd_sc_hd/verilog/primitives.v" -l "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    > "$work/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/compile.log" || true
  echo "XCHECK FAIL the bench did not compile"
  exit 1
fi

vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || true
grep '^XCHECK' "$work/xcheck.log" || true

# a run without its verdict line has failed too
if grep -q '^XCHECK FAIL' "$work/xcheck.log" || ! grep -q '^XCHECK PASS$' "$work/xcheck.log"; then
  grep -q '^XCHECK' "$work/xcheck.log" || echo "XCHECK FAIL the simulation ended without a verdict"
  exit 1
fi
