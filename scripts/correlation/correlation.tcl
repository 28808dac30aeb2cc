# Parasitics correlation

set database $env(DATABASE)
set out $env(OUT)
set side $env(SIDE)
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
puts "correlation: reading $database"
read_db $database
source $env(TECH_DIR)/rc.tcl

# Add the parasitics
# They come ahead of the SDC, whose port budgets follow the clock arrival at the registers.
if {$side eq "estimate"} {
  if {[grt::have_routes]} {
    puts "correlation: layer RC on the global routes"
    estimate_parasitics -global_routing
  } else {
    puts "correlation: layer RC on the placement"
    estimate_parasitics -placement
  }
} elseif {$env(SPEF) ne ""} {
  puts "correlation: reading $env(SPEF)"
  read_spef -corner slow $env(SPEF)
} else {
  puts "correlation: extracting with the platform's OpenRCX rules"
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

  # Write and read the extraction, because extract_parasitics leaves the timer without it.
  write_spef $out/extracted.spef
  read_spef -corner slow $out/extracted.spef
}

# Read the constraints
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

# Sum the wire capacitance
set scene [sta::cmd_scene]
set wire_cap 0.0
set nets 0
foreach net [get_nets -hierarchical *] {
  if {[get_full_name $net] in $power_nets} {
    continue
  }
  set wire_cap [expr {$wire_cap + [$net wire_capacitance $scene max]}]
  incr nets
}
set channel [open $out/$side.txt w]
puts $channel "wire_cap_pf [format %.3f [expr {$wire_cap * 1e12}]] nets $nets"
puts "correlation: $nets nets, wire capacitance [format %.3f [expr {$wire_cap * 1e12}]] pF"

# Write the endpoint slacks
# The extracted side picks the worst endpoints, and the estimate times exactly those.
if {$side eq "extract"} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1]
  set slacks {}
  foreach path_end $ends {
    lappend slacks [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  set slacks [lrange [lsort -real -index 1 $slacks] 0 [expr {$env(ENDPOINTS) - 1}]]
} else {
  set list_file [open $out/extract.txt r]
  set slacks {}
  foreach line [lrange [split [string trim [read $list_file]] \n] 1 end] {
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set path_end [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {$pin eq "" || $path_end eq ""} {
      puts "correlation: no path to $name"
      exit 1
    }
    lappend slacks [list $name [get_property [lindex $path_end 0] slack]]
  }
  close $list_file
}
foreach item $slacks {
  puts $channel "[lindex $item 0] [format %.4f [lindex $item 1]]"
}
close $channel
puts "correlation: [llength $slacks] endpoints, worst [format %.3f [lindex $slacks 0 1]] ns"
