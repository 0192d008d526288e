#!/bin/sh
# usage: tests/unit/constraints/run.sh [netlist], from the project root
netlist=${1:-build/flow/synth/dereverb.v}
logs=build/constraints
mkdir -p $logs
status=0
for mode in func shift; do
  for tree in 0 1; do
    log=$logs/check_${mode}_tree$tree.log
    SDC_MODE=$mode SDC_TREE=$tree SDC_NETLIST=$netlist sta -no_splash -threads 4 -exit tests/unit/constraints/check_sdc.tcl >$log 2>&1 || status=1
    echo "$(tail -n 1 $log)  clock_tree_built=$tree  $log"
  done
done
exit $status
