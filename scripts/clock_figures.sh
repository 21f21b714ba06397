#!/usr/bin/env bash
# Clock figures of a database at SS, TT and FF in both modes, one session
# each, from CORNER.spef in CLOCK_SPEF_DIR if it is set
set -euo pipefail
database=$(realpath "$1")
extra_sdc=${2:+$(realpath "$2")}
cd "$(dirname "$0")/.."

work=build/checks/clock/$(basename "$database" .odb)
if [ -n "$extra_sdc" ]; then
  work=$work-$(basename "$extra_sdc" .sdc)
fi
rm -rf "$work"
mkdir -p "$work"
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
start=$SECONDS

# The three corners of a mode run side by side, a thread each
status=0
{
  for mode in func shift; do
    for corner in SS TT FF; do
      env CLOCK_DB="$database" CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_WORK="$work" \
        ${extra_sdc:+CLOCK_EXTRA_SDC="$extra_sdc"} ${CLOCK_SPEF_DIR:+CLOCK_SPEF="$CLOCK_SPEF_DIR/$corner.spef"} \
        openroad -exit -no_init -threads 1 scripts/clock_figures.tcl > "$work/${corner}_$mode.log" 2>&1 &
    done
    for corner in SS TT FF; do
      wait -n || status=1
    done
    for corner in SS TT FF; do
      grep -E "^($corner $mode |CLOCK FIGURES|\[ERROR|Error)" "$work/${corner}_$mode.log" || status=1
    done
  done
  exit $status
} | tee "$work/clock_figures.log" || status=$?

echo "run time $((SECONDS - start)) s"
exit $status
