#!/usr/bin/env bash
# Runs the landing checks in order, prints one line per step and a summary.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/        /'
  fi
}

LEFS="$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"

# OWN CHECKS
step check-tests python3 -m pytest -q tests

# FUNCTION
step tile-function signoff run signoff/xbar_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/tile-function
step core-function signoff run signoff/xbar_core.toml --only lock,design,bench,coverage,mutants --out build/ci/core-function

# TILE FLOW THROUGH PLACEMENT
step tile-place make tile-floorplan tile-place
step tile-floorplan-check python3 scripts/check_floorplan.py --level tile \
  --floorplan-def build/xbar_tile/floorplan.def --placed-def build/xbar_tile/placed.def \
  --config flow/tile/config.mk --synth-netlist build/xbar_tile/synth/xbar_tile.v \
  --chains build/xbar_tile/scan_chains.json --lef $LEFS
step tile-equiv make tile-equiv
step tile-early signoff run signoff/xbar_tile.toml --early build/xbar_tile/placed.def --out build/ci/tile-early

# SCHEDULER AGAINST ITS ONE-CYCLE FORM
step sched-equiv make sched-equiv

# TOP CONSTRAINTS ON ITS NETLIST
step core-synth make core-synth
step core-early signoff run signoff/xbar_core.toml --early build/xbar_core/synth/xbar_core.v --out build/ci/core-early

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
