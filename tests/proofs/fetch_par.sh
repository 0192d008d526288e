#!/bin/bash
# usage: tests/proofs/fetch_par.sh [survivor|inverted]
cd "$(dirname "$0")/../.."
task=${1:-survivor}
folder=$PWD/build/proofs/fetch_par
rm -rf "$folder/$task"
mkdir -p "$folder"

start=$(date +%s)
(cd tests/proofs && sby -f fetch_par.sby "$task" -d "$folder/$task") > "$folder/$task.log" 2>&1
seconds=$(( $(date +%s) - start ))
status=$(head -1 "$folder/$task/status" 2>/dev/null)

case "$status" in
  PASS*)
    echo "fetch_par $task: PROVED in $seconds s"
    exit 0 ;;
  FAIL*)
    echo "fetch_par $task: FAILED, counterexample in $seconds s"
    grep -m1 "failed assertion" "$folder/$task.log" | sed 's/.*summary: *//'
    grep -m1 "counterexample trace" "$folder/$task.log" | sed 's/.*summary: *//'
    exit 1 ;;
  *)
    echo "fetch_par $task: FAILED, no answer (${status:-no status}) in $seconds s"
    exit 1 ;;
esac
