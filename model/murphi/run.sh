#!/bin/bash
# Build and check the Murphi models of the epoch protocol and the pipeline
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../../build/murphi}
threads=${THREADS:-4}
limit=${LIMIT:-300}
mkdir -p "$build"
command -v rumur >/dev/null || { echo "FAIL rumur not installed (apt package rumur)"; exit 1; }

# build one variant with FAULT set, run it, leave the verifier output in its log
check() {
  local model=$1 fault=$2
  local name=${model}_fault$fault
  sed "s/^  FAULT   : 0;/  FAULT   : $fault;/" "$here/$model.m" > "$build/$name.m"
  grep -q "^  FAULT   : $fault;" "$build/$name.m" || { echo "FAIL $name: no FAULT constant"; return 1; }
  rumur --threads "$threads" --deadlock-detection off --output "$build/$name.c" "$build/$name.m"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
  local start=$SECONDS status=0
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  elapsed=$((SECONDS - start))
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: ran past $limit s"
    return 1
  fi
  states=$(grep -E '^[[:space:]]+[0-9]+ states' "$build/$name.log" | awk '{print $1}')
  message=$(grep -A2 'trace for the error' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  return 0
}

failed=0

# models as specified: no error allowed
for model in epochs pipeline; do
  check "$model" 0 || { failed=1; continue; }
  if grep -q 'No error found' "$build/${model}_fault0.log" && [ -n "$states" ]; then
    echo "PASS $model: $states states in $elapsed s"
  else
    echo "FAIL $model: ${message:-no result} (see $build/${model}_fault0.log)"
    failed=1
  fi
done

# broken variants: each must be caught
for variant in epochs:1 epochs:2 pipeline:1 pipeline:2 pipeline:3 pipeline:4 pipeline:5; do
  model=${variant%%:*}
  fault=${variant##*:}
  check "$model" "$fault" || { failed=1; continue; }
  if grep -q 'error(s) found' "$build/${model}_fault$fault.log" && [ -n "$message" ]; then
    echo "PASS $model FAULT $fault caught: $message"
  else
    echo "FAIL $model FAULT $fault not caught"
    failed=1
  fi
done

exit $failed
