read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
