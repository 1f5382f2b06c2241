#!/usr/bin/env bash
# Run from the repository root: model/murphi/run_models.sh
set -u

BUILD=build/murphi
MODELS=${MODELS:-"credit_messages skid_pipeline"}
DEPTHS=${DEPTHS:-"1 2"}
CREDITS=${CREDITS:-"1:1 2:2 2:1"}          # control:data
LIMIT=300
THREADS=2

mkdir -p "$BUILD"
SUMMARY="$BUILD/summary.txt"
: > "$SUMMARY"
failed=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found" | tee -a "$SUMMARY"
    exit 1
  fi
done

for model in $MODELS; do
  source_file="model/murphi/$model.m"
  if [ ! -f "$source_file" ]; then
    echo "FAIL $model: $source_file missing" | tee -a "$SUMMARY"
    failed=1
    continue
  fi
  for depth in $DEPTHS; do
    for pair in $CREDITS; do
      control=${pair%:*}
      data=${pair#*:}
      name="${model}_skid${depth}_credit${control}${data}"
      dir="$BUILD/$name"
      mkdir -p "$dir"

      # Sizes are set in a copy; a constant that is not found fails the run.
      sed -e "s/^  SKID_DEPTH : [0-9]*;/  SKID_DEPTH : $depth;/" \
          -e "s/^  CREDIT_INIT_0 : [0-9]*;/  CREDIT_INIT_0 : $control;/" \
          -e "s/^  CREDIT_INIT_1 : [0-9]*;/  CREDIT_INIT_1 : $data;/" \
          "$source_file" > "$dir/$name.m"
      if ! grep -q "^  SKID_DEPTH : $depth;" "$dir/$name.m" \
         || ! grep -q "^  CREDIT_INIT_0 : $control;" "$dir/$name.m" \
         || ! grep -q "^  CREDIT_INIT_1 : $data;" "$dir/$name.m"; then
        echo "FAIL $name: size constants not found" | tee -a "$SUMMARY"
        failed=1
        continue
      fi

      if ! rumur --threads "$THREADS" --deadlock-detection off \
             --output "$dir/$name.c" "$dir/$name.m" > "$dir/rumur.log" 2>&1; then
        echo "FAIL $name: rumur did not generate the verifier" | tee -a "$SUMMARY"
        failed=1
        continue
      fi
      if ! cc -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread > "$dir/cc.log" 2>&1; then
        echo "FAIL $name: verifier did not compile" | tee -a "$SUMMARY"
        failed=1
        continue
      fi

      start=$(date +%s)
      timeout "$LIMIT" "$dir/$name" > "$dir/check.log" 2>&1
      status=$?
      seconds=$(( $(date +%s) - start ))

      if [ "$status" -eq 124 ]; then
        echo "FAIL $name: timed out after ${LIMIT} s" | tee -a "$SUMMARY"
        failed=1
        continue
      fi
      explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$dir/check.log" | tail -1 | sed 's/^[[:space:]]*//')
      if [ "$status" -eq 0 ] && grep -q "No error found." "$dir/check.log" && [ -n "$explored" ]; then
        echo "PASS $name: $explored (wall ${seconds} s)" | tee -a "$SUMMARY"
      else
        reason=$(grep -A2 "error trace for the error" "$dir/check.log" | sed -n 3p | sed 's/^[[:space:]]*//')
        echo "FAIL $name: exit $status, ${reason:-no final verdict} ${explored}" | tee -a "$SUMMARY"
        failed=1
      fi
    done
  done
done

if [ "$failed" -ne 0 ]; then
  echo "model check FAILED" | tee -a "$SUMMARY"
  exit 1
fi
echo "model check PASSED" | tee -a "$SUMMARY"
