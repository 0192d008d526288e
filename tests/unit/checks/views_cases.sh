#!/bin/bash
# the views check must pass the views as written and fail a model of another corner, a model without the core
# reset or its arc, an abstract short of a port, and constraints that source a file, cannot be read, lack a clock
# or the driving cells, or are missing
cd "$(dirname "$0")/../../.."
flow=${FLOW:-build/flow}
approved=${APPROVED:-build/approved}
work=build/tests/views
rm -rf $work
mkdir -p $work

tool=$(sed -n 's/^LAYOUT := *//p' tools/flow.mk)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
if [ -z "$tool" ] || [ ! -f $flow/finish/dereverb.odb ] || [ ! -f $flow/views/dereverb.lef ]; then
  echo "views cases: no layout tool or no views in $flow"
  exit 1
fi

# the views as written, file by file, so that a case can replace one
copy_views() {
  rm -rf $work/views
  mkdir -p $work/views
  for file in $flow/views/*; do
    ln -s "$(realpath $file)" $work/views/
  done
}

check() {
  python3 scripts/check_views.py --views $work/views --layout $flow/finish/dereverb.odb --approved $approved \
    --macro-liberty "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_{}.lib" --corners "$1" \
    --limits signoff/dereverb.limits.toml --tech-lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
    --cell-lef $approved/sg13g2_stdcell_approved.lef --tool "$tool" --threads 4 --work $work/check --parts $2
}

# a failing case must also name its own fault
expect() {
  want=$1
  label=$2
  mark=$3
  shift 3
  if check "$@" > $work/out.txt 2>&1; then got=pass; else got=fail; fi
  if [ $got != $want ] || { [ -n "$mark" ] && ! grep -q -- "$mark" $work/out.txt; }; then
    echo "$label: expected $want${mark:+ with '$mark'}, got $got"
    tail -30 $work/out.txt
    exit 1
  fi
  echo "$label: $got as expected"
}

typical=typ_1p20V_25C:typ_1p20V_25C

copy_views
expect pass "abstract as written" "" "$typical" abstract

copy_views
expect pass "timing as written" "" "$typical" timing

copy_views
rm $work/views/dereverb.lef
awk '/^  PIN ahb_hsel$/ { skip = 1 } !skip { print } /^  END ahb_hsel$/ { skip = 0 }' $flow/views/dereverb.lef \
  > $work/views/dereverb.lef
expect fail "abstract without ahb_hsel" "LEF: no pin ahb_hsel" "$typical" abstract

copy_views
rm $work/views/dereverb_typ_1p20V_25C.lib
cp $flow/views/dereverb_slow_1p08V_125C.lib $work/views/dereverb_typ_1p20V_25C.lib
expect fail "slow model in place of the typical one" "has nom_voltage 1.08" "$typical" timing

# slow delays under the typical model's header, as a session with both corners loaded would write them
copy_views
rm $work/views/dereverb_typ_1p20V_25C.lib
header=$(grep -m1 -n 'voltage_map("VSS"' $flow/views/dereverb_typ_1p20V_25C.lib | cut -d: -f1)
{ head -n $header $flow/views/dereverb_typ_1p20V_25C.lib
  tail -n +$(( $(grep -m1 -n 'voltage_map("VSS"' $flow/views/dereverb_slow_1p08V_125C.lib | cut -d: -f1) + 1 )) \
    $flow/views/dereverb_slow_1p08V_125C.lib
} > $work/views/dereverb_typ_1p20V_25C.lib
expect fail "slow delays under the typical header" "typ_1p20V_25C s_axis setup" "$typical" timing

# the core reset's pin kept, its setup arc dropped
copy_views
rm $work/views/dereverb_typ_1p20V_25C.lib
awk '/pin\("core_rst_n"\)/ { reset = 1 } reset && /timing\(\)/ { skip = 1; depth = 0 }
  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) { skip = 0; reset = 0 }; next } { print }' \
  $flow/views/dereverb_typ_1p20V_25C.lib > $work/views/dereverb_typ_1p20V_25C.lib
expect fail "core_rst_n without its arc" "core_rst_n setup: timed on one side only" "$typical" timing

copy_views
rm $work/views/dereverb_typ_1p20V_25C.lib
awk '/pin\("core_rst_n"\)/ { skip = 1; depth = 0 }
  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) { skip = 0 }; next } { print }' \
  $flow/views/dereverb_typ_1p20V_25C.lib > $work/views/dereverb_typ_1p20V_25C.lib
expect fail "model without core_rst_n" "has no pin core_rst_n" "$typical" timing

# constraints that source a file, whether it is there or not
copy_views
rm $work/views/dereverb_func_typ_1p20V_25C.sdc
{ echo "source $work/missing/sdc.tcl"; cat $flow/views/dereverb_func_typ_1p20V_25C.sdc; } \
  > $work/views/dereverb_func_typ_1p20V_25C.sdc
expect fail "func constraints sourcing a missing file" "sources $work/missing/sdc.tcl, which is missing" \
  "$typical" timing

copy_views
rm $work/views/dereverb_shift_typ_1p20V_25C.sdc
cp constraints/shift.sdc $work/views/dereverb_shift_typ_1p20V_25C.sdc
expect fail "shift constraints copied from the sources" "dereverb_shift_typ_1p20V_25C.sdc line [0-9]* sources" \
  "$typical" timing

# a source out of the first word's place reaches the session, which refuses it
copy_views
rm $work/views/dereverb_func_typ_1p20V_25C.sdc
echo "# nothing but a comment" > $work/present.tcl
{ cat $flow/views/dereverb_func_typ_1p20V_25C.sdc; echo "if {1} { source $work/present.tcl }"; } \
  > $work/views/dereverb_func_typ_1p20V_25C.sdc
expect fail "func constraints sourcing a file inside a condition" "cannot be read: .*sources $work/present.tcl" \
  "$typical" timing

copy_views
rm $work/views/dereverb_func_typ_1p20V_25C.sdc
head -c -10 $flow/views/dereverb_func_typ_1p20V_25C.sdc > $work/views/dereverb_func_typ_1p20V_25C.sdc
expect fail "func constraints cut short" "dereverb_func_typ_1p20V_25C.sdc cannot be read" "$typical" timing

copy_views
rm $work/views/dereverb_shift_typ_1p20V_25C.sdc
expect fail "no shift constraints" "the views have no constraints (dereverb_shift_typ_1p20V_25C.sdc is missing)" \
  "$typical" timing

copy_views
rm $work/views/dereverb_func_typ_1p20V_25C.sdc
grep -v '^create_clock -name fabric_clk ' $flow/views/dereverb_func_typ_1p20V_25C.sdc \
  > $work/views/dereverb_func_typ_1p20V_25C.sdc
expect fail "func constraints without fabric_clk" "dereverb_func_typ_1p20V_25C.sdc creates no clock fabric_clk" \
  "$typical" timing

# the copy that the model is written from, which the chip's drivers replace
copy_views
rm $work/views/dereverb_func_typ_1p20V_25C.sdc
grep -v '^set_driving_cell ' $flow/views/dereverb_func_typ_1p20V_25C.sdc > $work/views/dereverb_func_typ_1p20V_25C.sdc
expect fail "func constraints without driving cells" "dereverb_func_typ_1p20V_25C.sdc has no set_driving_cell" \
  "$typical" timing
