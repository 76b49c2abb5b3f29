set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set top_dir $::env(FLAT_TOP)
set chan_dir $::env(FLAT_CHAN)
set out_dir $::env(FLAT_OUT)
set resolved $out_dir/${corner}_$mode.sdc
file mkdir $out_dir
file delete -force $resolved

# inputs
foreach file [list $top_dir/6_final.v $top_dir/6_final_$corner.spef $chan_dir/chan_$corner.lib $::env(FLAT_SDC) {*}$::env(FLAT_LIBS)] {
  if {![file readable $file]} {
    puts "flat constraints ${corner}_$mode: FAIL missing $file"
    exit 1
  }
}

# the top as its own sign-off sees it, with the partition as its timing view
foreach lib [concat $::env(FLAT_LIBS) $chan_dir/chan_$corner.lib] {
  read_liberty $lib
}
read_verilog $top_dir/6_final.v
link_design spol
read_spef $top_dir/6_final_$corner.spef

# port budgets resolve to a reference register of the top here, not to one inside a partition
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
write_sdc -digits 4 $resolved
