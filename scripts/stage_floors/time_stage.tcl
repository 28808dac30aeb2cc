# Stage timing

set block $env(BLOCK)
set database $env(DATABASE)
set parasitics $env(PARASITICS)
source $env(TECH_DIR)/setup.tcl

# Read both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
foreach view [split [string trim $env(PARTITION_VIEWS)]] {
  regexp {_(slow|fast)\.lib$} $view -> corner
  read_liberty -corner $corner $view
}

puts "stage_floors: reading $database"
read_db $database

# Add the parasitics
# They come ahead of the SDC, whose port budgets follow the clock arrival at the registers.
source $env(TECH_DIR)/rc.tcl
puts "stage_floors: parasitics by $parasitics"
if {$parasitics eq "extract"} {
  # Extract as the flow and sign-off do, with capacitance scaled for each corner
  source flow/extract.tcl
  extract_corners $env(OUT)/$env(STAGE)
} elseif {$parasitics eq "global_routing"} {
  # Estimate as the flow's global route stage does
  source $env(TECH_DIR)/rc_global_route.tcl
  source flow/estimate.tcl
  estimate_global_route $estimate_reach
} else {
  estimate_parasitics -$parasitics
}

# Read the constraints
if {$env(STAGE) ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $env(SDC_FILE)
if {$env(STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}

# Write the summary
set setup [expr {[sta::worst_slack_scene slow max] * 1e9}]
set hold [expr {[sta::worst_slack_scene fast min] * 1e9}]
puts [format "setup_wns_slow_ns %.3f" $setup]
puts [format "hold_wns_fast_ns %.3f" $hold]
