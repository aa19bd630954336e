#!/usr/bin/env bash
# usage: scripts/scan_flush.sh [DATABASE [NETLIST]]
# Shift-mode flush of every scan chain in Verilator. With a NETLIST, that netlist is simulated
# in place of the one written from DATABASE, and the chain lengths still come from DATABASE.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
database=${1:-build/flow/dc20/3_4_detail_place.odb}
work=build/scan
threads=3

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

for tool in openroad verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=("$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")
sram=$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$database" "${cells[@]}" "$sram"; do
  [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$work"
rm -f "$work/chains.txt" "$work/simulation.log"

# netlist and traced chain lengths
netlist=$work/rich_pid.v
INPUT=$database NETLIST=$netlist CHAINS=$work/chains.txt \
  timeout 600 openroad -exit -no_init -threads "$threads" scripts/scan_netlist.tcl > "$work/netlist.log" 2>&1 \
  || { grep '^FAIL' "$work/netlist.log" || tail -5 "$work/netlist.log"; fail "no netlist or chain lengths from $database"; }
if [ $# -gt 1 ]; then
  netlist=$2
  [ -r "$netlist" ] || fail "cannot read $netlist"
fi

sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$work/$(basename "$sram")"

# The C++ is compiled at -O0 to keep the build near one minute, where the default
# optimization took about 14. The shift run still takes seconds.
rm -rf "$work/verilator"
timeout 1200 verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  -CFLAGS -O0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module rich_pid_scan_tb --Mdir "$work/verilator" -o scan_sim \
  tb/rich_pid_scan_tb.sv "$netlist" "$work/$(basename "$sram")" "${cells[@]}" \
  > "$work/build.log" 2>&1 \
  || { grep -m 10 '%Error' "$work/build.log" || tail -5 "$work/build.log"; fail "the bench did not build"; }

status=0
timeout 300 "$work/verilator/scan_sim" +chains="$work/chains.txt" > "$work/simulation.log" 2>&1 || status=$?
grep '^SCAN' "$work/simulation.log" || true
if [ "$status" = 124 ]; then
  fail "the simulation timed out"
fi

# a run without its verdict line has failed too
if [ "$status" != 0 ] || ! grep -q '^SCAN PASS' "$work/simulation.log"; then
  grep -q '^SCAN FAIL' "$work/simulation.log" || echo "SCAN FAIL the simulation ended without a verdict (exit $status)"
  exit 1
fi
