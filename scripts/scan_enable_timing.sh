#!/usr/bin/env bash
# scan_en timing of a database, setup at SS and hold at FF, from CORNER.spef
# in SCAN_EN_SPEF_DIR if it is set
set -euo pipefail
database=$(realpath "$1")
extra_sdc=${2:+$(realpath "$2")}
cd "$(dirname "$0")/.."

work=build/checks/scan_enable/$(basename "$database" .odb)
if [ -n "$extra_sdc" ]; then
  work=$work-$(basename "$extra_sdc" .sdc)
fi
rm -rf "$work"
mkdir -p "$work"
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

status=0
{
  for corner in SS FF; do
    env SCAN_EN_DB="$database" SCAN_EN_CORNER=$corner SCAN_EN_WORK="$work" \
      ${extra_sdc:+SCAN_EN_EXTRA_SDC="$extra_sdc"} ${SCAN_EN_SPEF_DIR:+SCAN_EN_SPEF="$SCAN_EN_SPEF_DIR/$corner.spef"} \
      openroad -exit -no_init -threads 1 scripts/scan_enable_timing.tcl > "$work/$corner.log" 2>&1 &
  done
  for corner in SS FF; do
    wait -n || status=1
  done
  for corner in SS FF; do
    grep -E "^($corner |SCAN ENABLE|\[ERROR|Error)" "$work/$corner.log" || status=1
    grep -q "^SCAN ENABLE PASS $corner" "$work/$corner.log" || status=1
  done
  exit $status
} | tee "$work/scan_enable.log" || status=$?

exit $status
