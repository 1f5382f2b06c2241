#!/usr/bin/env bash
# Runs the sign-off of both levels on the built layouts, then every own check, and fails if any step fails.
set -u
cd "$(dirname "$0")/.."

BUILD=build
OUT=$BUILD/signoff
mkdir -p "$OUT"
SUMMARY=$OUT/summary.txt
: > "$SUMMARY"
failed=0

step() {
  local name=$1
  shift
  local log=$OUT/$name.log
  local start=$SECONDS
  STEP_NAME=$name
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" | tee -a "$SUMMARY"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), log $log" | tee -a "$SUMMARY"
    tail -5 "$log" | sed 's/^/        /' | tee -a "$SUMMARY"
  fi
}

# Only SIGNOFF PASS passes: an open or partial verdict exits 0 but is no sign-off.
signed_off() {
  signoff run "$@" && tail -1 "$OUT/$STEP_NAME.log" | grep -q '^SIGNOFF PASS'
}

# SIGN-OFF COMMAND
# Each level whole, one at a time, with the figures of its IR tables drawn.
# CORE_SIGNOFF_ONLY names checks for a partial run of the top, which then
# cannot pass; the top's whole run outlasts a working session.
step tile-signoff signed_off signoff/xbar_tile.toml -j 4 --out $OUT/xbar_tile
step tile-ir-maps make tile-ir-maps
step core-signoff signed_off signoff/xbar_core.toml -j 4 ${CORE_SIGNOFF_ONLY:+--only $CORE_SIGNOFF_ONLY} --out $OUT/xbar_core
step core-ir-maps make core-ir-maps

# FLOORPLANS AND CHAINS
CELL_LEFS=$(for vt in R L SL; do echo "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"; done)
# The tile's final target keeps no floorplan or placed DEF, so they are written first.
step tile-stage-defs make tile-floorplan tile-place
step tile-floorplan-check python3 scripts/check_floorplan.py --level tile \
  --floorplan-def $BUILD/xbar_tile/floorplan.def --placed-def $BUILD/xbar_tile/placed.def \
  --config flow/tile/config.mk --synth-netlist $BUILD/xbar_tile/synth/xbar_tile.v \
  --chains $BUILD/xbar_tile/scan_chains.json --lef $CELL_LEFS
step core-floorplan-check python3 scripts/check_floorplan.py --level core \
  --floorplan-def $BUILD/xbar_core/floorplan.def --placed-def $BUILD/xbar_core/placed.def \
  --config flow/core/config.mk --synth-netlist $BUILD/xbar_core/synth/xbar_core.v \
  --chains $BUILD/xbar_core/scan_chains.json --lef $CELL_LEFS $BUILD/xbar_tile/views/xbar_tile.lef

# EQUIVALENCE AND SIMULATION OF THE FINAL NETLISTS
step tile-equiv make tile-equiv
rm -f $BUILD/equiv/xbar_core_placed.v
step core-equiv make core-equiv CORE_PLACED_ODB=$BUILD/xbar_core/final/xbar_core.odb \
  CORE_EQUIV_WORK=$BUILD/equiv/core_final
step core-reset-x make core-reset-x RESET_X_CORE_NETLIST=$BUILD/xbar_core/final/xbar_core.v \
  RESET_X_TILE_NETLIST=$BUILD/xbar_tile/final/xbar_tile.v
step tile-scan-shift make tile-scan-shift
step core-scan-shift make core-scan-shift

# TIMING, CLOCKS AND SHIFT IR OF THE FINAL LAYOUTS
step core-clock-report make core-clock-report
step core-flat-timing make core-flat-timing
step core-phase-skew make core-phase-skew
step core-constraint-check make core-constraint-check
step tile-shift-ir make tile-shift-ir
step core-shift-ir make core-shift-ir CORE_SHIFT_IR_LAYOUT=$BUILD/xbar_core/final/xbar_core.odb

echo "sign-off steps: $failed failed, summary $SUMMARY" | tee -a "$SUMMARY"
[ "$failed" -eq 0 ]
