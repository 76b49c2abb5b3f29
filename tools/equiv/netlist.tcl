foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(EQUIV_LAYOUT)
write_verilog $::env(EQUIV_NETLIST)
