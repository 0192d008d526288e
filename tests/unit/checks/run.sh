#!/bin/bash
# the layout check must pass clean reports and fail each kind of bad one
cd "$(dirname "$0")/../../.."
work=build/tests/checks
rm -rf $work
mkdir -p $work

write_reports() {
  printf 'router violations %s\nantenna violations 0\n' "$1" > $work/route.txt
  printf 'antenna violations 0\nunrouted nets %s\ninstances 10, fillers 5\n' "$2" > $work/layout.txt
  : > $work/drc.rpt
  for scene in func_slow func_fast shift_slow shift_fast; do
    printf '%-10s setup worst slack 0.25\n%-10s hold  worst slack %s\n' $scene $scene "$3"
  done > $work/timing.txt
}

check() {
  python3 scripts/check_layout.py --route $work/route.txt --layout $work/layout.txt --drc $work/drc.rpt \
    --timing $work/timing.txt
}

expect() {
  want=$1
  label=$2
  if check > $work/out.txt 2>&1; then got=pass; else got=fail; fi
  if [ $got != $want ]; then
    echo "$label: expected $want, got $got"
    cat $work/out.txt
    exit 1
  fi
  echo "$label: $got as expected"
}

write_reports 0 0 0.11
expect pass "clean reports"

write_reports 3 0 0.11
expect fail "router violations"

write_reports 0 2 0.11
expect fail "unrouted nets"

write_reports 0 0 -0.01
expect fail "negative hold slack"

write_reports 0 0 ""
expect fail "slack missing"

write_reports 0 0 0.11
echo "[INFO] violation type: Short" > $work/drc.rpt
expect fail "router check marker"

write_reports 0 0 0.11
grep -v unrouted $work/layout.txt > $work/layout_cut.txt
mv $work/layout_cut.txt $work/layout.txt
expect fail "report line missing"

# the strict antenna deck: a bare plate and a plate whose diode joins only on Metal2 fail, a diode passes
antenna() {
  want=$1
  case=$2
  python3 tests/unit/checks/antenna_cases.py $case $work/$case.gds || exit 1
  if python3 scripts/check_antenna.py --gds $work/$case.gds --top top --work $work/$case > $work/$case.txt 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ $got != $want ]; then
    echo "antenna $case: expected $want, got $got"
    cat $work/$case.txt
    exit 1
  fi
  echo "antenna $case: $got as expected"
}

antenna fail bare
antenna pass diode
antenna fail late
