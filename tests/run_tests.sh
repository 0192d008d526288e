#!/bin/bash
# unit, model and generator tests; prints one line per test and the totals
cd "$(dirname "$0")/.."
mkdir -p build/tests
passed=0
failed=0
failures=""

run() {
  name=$1
  shift
  if "$@" > build/tests/$name.log 2>&1; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (build/tests/$name.log)"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

run fp_model python3 tests/unit/fp/check_model.py 1 200000
run model python3 model/test_model.py
run cases python3 tests/gen_cases.py --check
run schedule python3 scripts/gen_schedule.py --out build/tests/schedule_pkg.sv
run schedule_current cmp rtl/schedule_pkg.sv build/tests/schedule_pkg.sv
run fp_units make -C tests/unit/fp
# the core against the model, on the RTL of the current release (the patched copy of fix/)
run fix_copy python3 scripts/patched_copy.py --out build/tests/fix_src eco/rtl.patch eco/tb.patch fix/rtl.patch fix/tb.patch
run core make -C tests/unit/core all RTL_DIR=$PWD/build/tests/fix_src/rtl
run periphery tests/unit/periph/run.sh
run layout_check tests/unit/checks/run.sh
run synth_gating_sdc tests/sdc/run.sh
run fetch_par_proof tests/proofs/fetch_par.sh survivor
run fetch_par_catches_inverted sh -c 'tests/proofs/fetch_par.sh inverted | grep -q "FAILED, counterexample"'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
