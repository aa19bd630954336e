#!/usr/bin/env bash
# usage: scripts/idle_power.sh [--idle-activity VCD] [--load-activity VCD] DATABASE
# An activity option takes a VCD written by an earlier run of this script in
# place of that simulation. The bench log beside it (same name, .log) must
# still show a pass.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/power
threads=4

fail() {
  echo "FAIL $*"
  exit 1
}

# an early exit stops the runs still going in the background
trap 'jobs -p | xargs -r kill 2> /dev/null' EXIT

declare -A given=()
while [ $# -gt 1 ]; do
  case $1 in
    --idle-activity) given[idle]=$2; shift 2 ;;
    --load-activity) given[load]=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
[ $# -eq 1 ] || fail "usage: scripts/idle_power.sh [--idle-activity VCD] [--load-activity VCD] DATABASE"
database=$1

# tools and inputs
for tool in openroad verilator timeout sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd
cells=("$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")
sram=sky130_sram_2kbyte_1rw1r_32x512_8
sram_model=$kit/sky130_sram_macros/verilog/$sram.v
sram_lib=$kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
bench=(scripts/idle_power_bench.sv tb/rich_pid_tb.sv)
for file in "$database" "${cells[@]}" "$sram_model" "$sram_lib" "${bench[@]}" scripts/idle_power_main.cpp \
    constraints/rich_pid.func.sdc "$platform/setRC.tcl" "$platform/rcx_patterns.rules"; do
  [ -r "$file" ] || fail "cannot read $file"
done
for run in "${!given[@]}"; do
  [ -s "${given[$run]}" ] || fail "cannot read the $run activity ${given[$run]}"
  for other in idle load; do
    if [ -z "${given[$other]:-}" ] && [ "$(realpath "${given[$run]}")" = "$(realpath -m "$work/$other.vcd")" ]; then
      fail "the $run activity ${given[$run]} would be overwritten by the $other run"
    fi
  done
done
mkdir -p "$work"

# Power is taken at the typical corner, where power is normally quoted, and
# the only corner that has an SRAM view.
cell_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
[ -r "$cell_lib" ] || fail "cannot read $cell_lib"

# netlist
netlist=$work/rich_pid.v
rm -f "$netlist"
DATABASE=$database NETLIST=$netlist \
  timeout 600 openroad -exit -no_init -threads "$threads" scripts/idle_power_netlist.tcl > "$work/netlist.log" 2>&1 \
  || { grep '^FAIL' "$work/netlist.log" || tail -5 "$work/netlist.log"; fail "no netlist from $database"; }
[ -s "$netlist" ] || fail "no netlist from $database"

# simulator
# The C++ is compiled at -O0, which builds in about six minutes where the
# default optimization takes far longer, and runs the bench in about four.
# A build is reused while its inputs are unchanged.
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram_model" > "$work/$sram.v"
sources=("${bench[@]}" "$netlist" "$work/$sram.v" "${cells[@]}" scripts/idle_power_main.cpp)
options=(--cc --exe --build --timing --trace --trace-underscore -j "$threads" --build-jobs "$threads"
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=
  -CFLAGS -O0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
  --top-module idle_power_bench -o idle_power_sim)
stamp=$( (cat "${sources[@]}"; echo "${options[*]}") | sha256sum | cut -d' ' -f1)
simulator=$work/verilator/idle_power_sim
if [ ${#given[@]} -lt 2 ]; then
  if [ -x "$simulator" ] && [ "$(cat "$work/verilator/stamp" 2> /dev/null)" = "$stamp" ]; then
    echo "simulator up to date"
  else
    rm -rf "$work/verilator"
    timeout 2400 verilator "${options[@]}" --Mdir "$work/verilator" "${sources[@]}" > "$work/build.log" 2>&1 \
      || { grep -m 10 '%Error\|error:' "$work/build.log" || tail -5 "$work/build.log"; fail "the bench did not build"; }
    echo "$stamp" > "$work/verilator/stamp"
  fi
fi

# bench runs
# Both runs hold scan_mode and scan_en low, and record one window of about
# 1,400 clk_core cycles each: the quiet phase of the idle test, and the
# back-to-back tracks of the workload test.
declare -A activity=() pids=()
for run in idle load; do
  if [ -n "${given[$run]:-}" ]; then
    activity[$run]=${given[$run]}
    echo "$run activity taken from ${given[$run]}"
    continue
  fi
  bench_test=$run
  [ "$run" = load ] && bench_test=workload
  activity[$run]=$work/$run.vcd
  rm -f "$work/$run.vcd" "$work/$run.log"
  timeout 1800 "$simulator" +test=$bench_test +vcd="$work/$run.vcd" > "$work/$run.log" 2>&1 &
  pids[$run]=$!
done
declare -A status=()
for run in "${!pids[@]}"; do
  status[$run]=0
  wait "${pids[$run]}" || status[$run]=$?
done
for run in "${!status[@]}"; do
  [ "${status[$run]}" = 124 ] && fail "the $run run timed out"
  [ "${status[$run]}" = 0 ] || fail "the $run run ended with status ${status[$run]}, see $work/$run.log"
done

# a run passes on its own verdict lines and a written window
for run in idle load; do
  log=${activity[$run]%.vcd}.log
  [ -r "$log" ] || fail "no bench log $log for the $run activity"
  grep '^WINDOW \(open\|close\)' "$log" | sed "s/^/$run /" || true
  if grep -q 'BENCH FAIL' "$log" || ! grep -q '^BENCH PASS' "$log"; then
    grep -m 5 'BENCH FAIL' "$log" || true
    fail "the bench did not pass the $run run, see $log"
  fi
  grep -q '^WINDOW PASS' "$log" || { grep '^WINDOW FAIL' "$log" || true; fail "no activity window in the $run run"; }
  [ -s "${activity[$run]}" ] || fail "the $run activity ${activity[$run]} is empty"
done

# power of each window
pids=()
for run in idle load; do
  DATABASE=$database ACTIVITY=${activity[$run]} SCOPE=idle_power_bench/bench/dut OUTPUT=$work/$run \
    CELL_LIB=$cell_lib SRAM_LIB=$sram_lib FUNC_SDC=constraints/rich_pid.func.sdc PLATFORM_DIR=$platform \
    timeout 1800 openroad -exit -no_init -threads $((threads / 2)) scripts/idle_power.tcl \
    > "$work/$run.power.log" 2>&1 &
  pids[$run]=$!
done
for run in idle load; do
  status[$run]=0
  wait "${pids[$run]}" || status[$run]=$?
done
declare -A power=()
for run in idle load; do
  log=$work/$run.power.log
  grep '^\(parasitics\|figure\|FAIL\)' "$log" | sed "s/^/$run /" || true
  [ "${status[$run]}" = 124 ] && fail "the $run power session timed out"
  [ "${status[$run]}" = 0 ] || fail "the $run power session ended with status ${status[$run]}, see $log"
  power[$run]=$(awk '$1 == "figure" && $2 == "cell_power_mw" { print $3 }' "$log")
  [[ ${power[$run]} =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no standard-cell power in $log"
done

# verdict
ratio_max=15
ratio=$(awk -v idle="${power[idle]}" -v load="${power[load]}" 'BEGIN { if (load > 0) printf "%.2f", 100 * idle / load }')
[ -n "$ratio" ] || fail "no full-load power to compare with"
echo "figure idle_power_mw ${power[idle]}"
echo "figure load_power_mw ${power[load]}"
echo "figure idle_ratio_pct $ratio"
echo "elapsed $SECONDS s"
if awk -v ratio="$ratio" -v limit="$ratio_max" 'BEGIN { exit !(ratio <= limit) }'; then
  echo "PASS idle_ratio_pct $ratio <= $ratio_max"
else
  echo "FAIL idle_ratio_pct $ratio <= $ratio_max"
  exit 1
fi
