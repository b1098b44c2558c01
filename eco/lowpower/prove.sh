#!/bin/bash
# Wrapper proofs of dmm_lp, each held to the status it must end with
# prove.sh PASS|FAIL SOURCE_FOLDER WRAPPER_FOLDER GATE_MODEL WORK_FOLDER TASK...
set -u
expected=$1
source=$2
wrappers=$3
gate=$4
work=$5
shift 5

export LP_PROOF_FROZEN=$PWD
export LP_PROOF_SOURCE=$(realpath "$source")
export LP_PROOF_WRAPPERS=$(realpath "$wrappers")
export LP_PROOF_HARNESS=$PWD/eco/lowpower
export LP_PROOF_CELL=$(realpath "$gate")

# A run without a status file, or with ERROR, UNKNOWN or TIMEOUT, never counts as the expected
# FAIL. A counterexample must also be named in the summary.
verdict=0
for task in "$@"; do
  rm -rf "$work/$task"
  sby -f eco/lowpower/wrappers.sby -d "$work/$task" "$task" > "$work/$task.log" 2>&1
  read -r status _ seconds 2> /dev/null < "$work/$task/status" || status=NONE
  engine=$(grep -o "engine_0 ([^)]*)" "$work/$task.log" | head -n 1)
  proof=$(grep -o "successful proof by [a-z-]*" "$work/$task.log" | head -n 1)
  failed=$(grep -o "failed assertion .*" "$work/$task.log" | head -n 1)
  if [ "$expected" = PASS ] && [ "$status" = PASS ] && [ -n "$proof" ]; then
    echo "PASS $task: $proof, $engine, ${seconds} s"
  elif [ "$expected" = FAIL ] && [ "$status" = FAIL ] && [ -n "$failed" ]; then
    echo "PASS $task: the wrong enable fails as it must, $failed, $engine, ${seconds} s"
  else
    echo "FAIL $task: sby ended with $status where $expected was expected (see $work/$task.log)"
    verdict=1
  fi
done

if [ $verdict = 0 ]; then
  echo "PASS every proof ended with $expected"
else
  echo "FAIL not every proof ended with $expected"
fi
exit $verdict
