#!/usr/bin/env bash
# steps of `make signoff`; every step runs, and the last line counts them
set -u
cd "$(dirname "$0")/.."

CORES="${CORES:-8}"
# sign-off runs after the flow, alone on the 15 cores; twelve checks side
# by side leave memory for the layout checks
SIGNOFF_JOBS="${SIGNOFF_JOBS:-12}"
RUN="${RUN:-dc20}"
run_dir="build/flow/$RUN"
final="$run_dir/6_final.odb"
logs=build/signoff/logs
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="$logs/$name.log"
  if "$@" > "$log" 2>&1; then
    echo "$name: passed"
    passed=$((passed + 1))
  else
    echo "$name: FAILED, $(tail -n 1 "$log") ($log)"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# OPEN and PARTIAL exit 0 as well, so only the verdict line counts
signoff_run() {
  signoff run signoff/rich_pid.toml --out build/signoff/rich_pid --record -j "$SIGNOFF_JOBS"
  tail -n 1 "$log" | grep -q '^SIGNOFF PASS'
}

# The checks take the databases as they are. After a failed flow step, make
# would otherwise start the failed stage again for each of them.
step flow make synth place cts route final signoff-files RUN="$RUN" NUM_CORES="$CORES"
# three view sessions of four threads side by side
step views make -j 3 views RUN="$RUN" NUM_CORES="$CORES" --assume-old="$final"
step top-check make top-check TOP_VIEWS=build/views
step signoff signoff_run
step clock-figures make clock-figures RUN="$RUN" CLOCK_DB="$final" CLOCK_SPEF_DIR=build/signoff/rich_pid/parasitics --assume-old="$final"
step gate-enables make gate-enables RUN="$RUN" GATE_DB="$final" --assume-old="$final"
step sram-estimate make sram-estimate RUN="$RUN" GATE_DB="$final" --assume-old="$final"
step scan-flush scripts/scan_flush.sh "$final"
step xcheck scripts/xcheck.sh
step check-floorplan make check-floorplan RUN="$RUN" --assume-old="$run_dir/3_4_detail_place.odb"
step idle-power scripts/idle_power.sh "$final"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
