#!/bin/bash
# synth_gating.sdc must hold every constraint of func.sdc, but for the differences its head names
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

expect() {
  want=$1
  label=$2
  message=$5
  if tclsh tests/sdc/check_synth_gating.tcl "$3" "$4" > $work/out.txt 2>&1; then got=pass; else got=fail; fi
  if [ $got != $want ] || { [ -n "$message" ] && ! grep -qF -- "$message" $work/out.txt; }; then
    echo "$label: expected $want${message:+ with '$message'}, got $got"
    cat $work/out.txt
    exit 1
  fi
  echo "$label: $got as expected"
  sed 's/^/  /' $work/out.txt
}

# a copy keeps its name, so the messages read as for the released file
edited() {
  case=$1
  file=$2
  mkdir -p $work/$case
  sed "$3" constraints/$file > $work/$case/$file
  if cmp -s constraints/$file $work/$case/$file; then
    echo "$case: the edit changed nothing in $file"
    exit 1
  fi
}

expect pass "released pair" constraints/func.sdc constraints/synth_gating.sdc

edited core_setup synth_gating.sdc 's/-setup 0.25 \[get_clocks core_clk\]/-setup 0.30 [get_clocks core_clk]/'
expect fail "core setup uncertainty in synth_gating.sdc" constraints/func.sdc $work/core_setup/synth_gating.sdc \
  "set_clock_uncertainty clock:core_clk setup: func.sdc 0.25, synth_gating.sdc 0.3"

edited stream_out func.sdc 's/-max 3.5 \$stream_out/-max 3.4 $stream_out/'
expect fail "output stream delay in func.sdc" $work/stream_out/func.sdc constraints/synth_gating.sdc \
  "set_output_delay port:m_axis_tvalid max clock core_clk: func.sdc 3.4, synth_gating.sdc 3.5"

edited tvalid synth_gating.sdc '/-max 3.5 \$stream_out/a set_output_delay {*}$core_ref -max 3.6 [get_ports m_axis_tvalid]'
expect fail "one east-edge port overridden in synth_gating.sdc" constraints/func.sdc $work/tvalid/synth_gating.sdc \
  "set_output_delay port:m_axis_tvalid max clock core_clk: func.sdc 3.5, synth_gating.sdc 3.5, then 3.6"

# the test-port allowance names its ports
edited test_ports synth_gating.sdc 's/\[get_ports {test_mode scan_en}\]/[get_ports {test_mode scan_en fabric_rst_n}]/'
expect fail "test-port delay on another port" constraints/func.sdc $work/test_ports/synth_gating.sdc \
  "set_input_delay port:fabric_rst_n max clock core_clk: func.sdc unset, synth_gating.sdc 0.0"

edited unknown synth_gating.sdc '$a set_input_transition 0.1 [all_inputs]'
expect fail "command the check does not know" constraints/func.sdc $work/unknown/synth_gating.sdc \
  "command not understood: set_input_transition"

expect fail "missing file" constraints/func.sdc $work/none.sdc "cannot read"
