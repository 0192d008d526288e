#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/periph_unit}
rtl=${RTL:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

cd "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL -I"$here" --top-module tb_periph -o tb_periph --Mdir obj \
  "$here/tb_periph.sv" "$here/band_core_standin.sv" \
  "$rtl/dereverb.sv" "$rtl/ahb_regs.sv" "$rtl/core_regs.sv" \
  "$rtl/handshake_crossing.sv" "$rtl/bit_sync.sv" "$rtl/reset_sync.sv" \
  "$rtl/clock_gate.sv" "$rtl/input_framer.sv" "$rtl/history_ctrl.sv" \
  "$rtl/output_framer.sv" "$rtl/sram_512x64.sv" "$rtl/fp_from_q15.sv" \
  "$rtl/fp_to_q15.sv" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > build.log 2>&1 || { tail -30 build.log; exit 1; }

# resets_short uses the shortest resets the design needs
passed=0
failed=0
for test in ${TESTS:-regs stream resets resets_short}; do
  case $test in
    resets_short) args="+test=resets +fabric_reset_cycles=1 +core_reset_ns=83.34" ;;
    *) args="+test=$test" ;;
  esac
  if ./obj/tb_periph $args > "$test.log" 2>&1 && grep -q "^PASS" "$test.log"; then
    echo "pass $test"
    passed=$((passed + 1))
  else
    echo "fail $test"
    grep -m 10 "FAIL" "$test.log" || tail -5 "$test.log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
exit $failed
