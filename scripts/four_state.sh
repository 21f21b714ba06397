#!/usr/bin/env bash
# Four-state simulation of the RTL in Icarus, or of a copy with patches applied
set -euo pipefail
patches=()
for patch_file in "$@"; do
  patches+=("$(realpath "$patch_file")")
done
cd "$(dirname "$0")/.."

work=build/checks/four_state/rtl
if [ ${#patches[@]} -gt 0 ]; then
  work=build/checks/four_state/$(basename "${patches[-1]}" .patch)
fi
rm -rf "$work"
mkdir -p "$work"

# RTL in the order of design.json
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Patches apply to a copy, so the checkout stays as it is
if [ ${#patches[@]} -gt 0 ]; then
  mkdir -p "$work/rtl"
  cp "${files[@]}" "$work/rtl/"
  for patch_file in "${patches[@]}"; do
    if ! patch --quiet --batch --forward -d "$work" -p1 < "$patch_file" > "$work/patch.log" 2>&1; then
      echo "FOUR-STATE FAIL $patch_file does not apply to the RTL"
      exit 1
    fi
  done
  files=("${files[@]/#/$work/}")
fi

# The testbench comes first, so its time scale holds for every file. Icarus
# notes each always_comb that reads a constant part select as sensitive to
# the whole vector; those notes stay in the log.
if ! iverilog -g2012 -o "$work/four_state.vvp" -s fm_four_state_tb \
    scripts/four_state_tb.sv "${files[@]}" tb/macros/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
    > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log"
  echo "FOUR-STATE FAIL Icarus did not compile the design"
  exit 1
fi

vvp -n "$work/four_state.vvp" | tee "$work/four_state.log"
