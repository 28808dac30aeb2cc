# Flat timing across the partitions

set mode $env(MODE)
set top $env(TOP_NETLIST)
set partition $env(PARTITION_NETLIST)
set views $env(VIEWS)
source $env(TECH_DIR)/setup.tcl
set started [clock seconds]

proc progress {text} {
  puts "flat_timing: $::mode: $text ([expr {[clock seconds] - $::started}] s)"
}

# Read both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Link both levels
read_verilog $partition
read_verilog $top
link_design apec
set instances [lmap cell [get_cells -filter "ref_name == apec_channel" *] {get_full_name $cell}]
if {[llength $instances] != 4} {
  puts "flat_timing: found partitions {$instances}, expected four"
  exit 1
}
progress "linked apec with [join $instances {, }] as netlists"

# Read the parasitics
# The SPEFs come before the SDC, because the port budgets are set from the clock arrival at the registers.
foreach corner {slow fast} {
  read_spef -corner $corner ${views}/apec_$corner.spef
  foreach instance $instances {
    read_spef -corner $corner -path $instance ${views}/apec_channel_$corner.spef
  }
}
progress "read the parasitics"

# Read the constraints
set ::clock_tree_built 1
read_sdc constraints/apec/$mode.sdc
set_propagated_clock [all_clocks]
progress "read constraints/apec/$mode.sdc"

# Report the slack
set failures 0
foreach {check side} {setup max hold min} {
  foreach corner {slow fast} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
    if {$slack > 1e20} {
      puts "flat_timing: $mode: no $check paths at $corner"
      incr failures
      continue
    }
    puts [format "flat_timing: %s %s %s worst slack %.3f ns" $mode $check $corner $slack]
    if {$slack < 0} {
      incr failures
      report_checks -path_delay $side -scenes $corner -group_path_count 5 -format end
      report_checks -path_delay $side -scenes $corner -fields {slew capacitance fanout} -format full_clock_expanded
    }
  }
}
progress "done"
exit [expr {$failures > 0}]
