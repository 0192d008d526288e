# Synthesis of release 1.2: the script of 1.0 and 1.1 with clock gating turned on. Registers that share an
# enable take an integrated clock gate of the library in place of their enable multiplexer.
set gating [list -cells $::env(SYNTH_GATE_CELL) -min_bits $::env(SYNTH_GATE_MIN_BITS)]
if {$::env(SYNTH_GATE_MAX_BITS) ne ""} {
  lappend gating -max_bits $::env(SYNTH_GATE_MAX_BITS)
}
set_clock_gating {*}$gating

source tools/synth.tcl

# which gate clocks each register, for the gate tables of the record
write_register_record -flat $::env(SYNTH_REPORTS)/registers.tsv
