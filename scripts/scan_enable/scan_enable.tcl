# Scan enable settling

set block $env(BLOCK)
set limit $env(SETTLING_LIMIT)
source $env(TECH_DIR)/setup.tcl

proc stop {message} {
  puts "scan_enable: $message"
  exit 1
}

proc ns {value} {
  return [format %.3f [expr {$value * 1e9}]]
}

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
puts "scan_enable: reading $env(DATABASE)"
read_db $env(DATABASE)
set block_db [ord::get_db_block]

# Add the parasitics
# A SPEF warning means the file belongs to another netlist.
if {$env(PARASITICS) eq "spef"} {
  foreach corner {slow fast} {
    set spef $env(SPEF_[string toupper $corner])
    puts "scan_enable: reading $spef at the $corner corner"
    tee -variable messages [list read_spef -corner $corner $spef]
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
    if {[llength $warnings]} {
      stop "[llength $warnings] warnings reading $spef, the first: [lindex $warnings 0]"
    }
  }
} else {
  puts "scan_enable: parasitics by placement estimate, which is no sign-off figure"
  source $env(TECH_DIR)/rc.tcl
  estimate_parasitics -placement
}

# Read the shift mode
if {$env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $env(SDC_FILE)
if {$env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# Free the scan enable
# Launch it at the active edge of the shift clocks at the ports, so that the period less a path's
# setup slack is the time that scan_en must have settled before the next active edge. The launch
# clock is a virtual one with the shift clocks' period and edges, because the shift mode's
# exceptions from core_clk to the FIFO synchronisers would otherwise catch the enable's paths.
set scan_enable [get_ports scan_en]
if {$scan_enable eq ""} {
  stop "$block has no scan_en port"
}
unset_case_analysis $scan_enable
set period [get_property [get_clocks core_clk] period]
create_clock -name scan_enable_launch -period $period
set_input_delay 0.0 -clock [get_clocks scan_enable_launch] $scan_enable

# Find the test enable pins
# Scan flip-flops and clock gates both take the enable on SCE. At the top the partitions' scan_en
# pins count too where their timing models check them.
set test_pins [dict create]
foreach pin [get_pins -hierarchical */SCE] {
  dict set test_pins [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]
}
set flop_count [llength [lsearch -all -regexp [dict values $test_pins] {^sg13g2_s.*df}]]
set gate_count [llength [lsearch -all -regexp [dict values $test_pins] {lgcp}]]
puts "scan_enable: [dict size $test_pins] SCE pins, $flop_count on scan flip-flops and $gate_count on clock gates"
if {$flop_count == 0 || $gate_count == 0} {
  stop "no SCE pins of [expr {$flop_count == 0 ? {scan flip-flops} : {clock gates}}] in $env(DATABASE)"
}
set partition_pins {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"} {
    lappend partition_pins [$inst getName]/scan_en
  }
}

# Time every pin at both corners
set failures 0
foreach corner {slow fast} {
  foreach {delay_type label} {max largest min smallest} {
    set path_ends [find_timing_paths -from $scan_enable -path_delay $delay_type -scenes $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set reached [dict create]
    set partition_reached 0
    set worst_arrival ""
    set worst_pin ""
    set worst_settling ""
    foreach path_end $path_ends {
      set pin [get_full_name [get_property $path_end endpoint]]
      if {[dict exists $test_pins $pin]} {
        dict set reached $pin 1
      } elseif {$pin in $partition_pins} {
        incr partition_reached
      } else {
        continue
      }

      # Take the arrival from the pin's own clock edge
      set arrival [expr {[$path_end data_arrival_time] - [$path_end target_clk_delay]}]
      if {$worst_arrival eq "" ||
          ($delay_type eq "max" && $arrival > $worst_arrival) ||
          ($delay_type eq "min" && $arrival < $worst_arrival)} {
        set worst_arrival $arrival
        set worst_pin $pin
      }
      if {$delay_type eq "max"} {
        set settling [expr {$period * 1e-9 - [$path_end slack]}]
        if {$worst_settling eq "" || $settling > $worst_settling} {
          set worst_settling $settling
          set settling_pin $pin
        }
      }
    }

    # Check that every pin was reached
    set missing {}
    foreach pin [dict keys $test_pins] {
      if {![dict exists $reached $pin]} {
        lappend missing $pin
      }
    }
    if {[llength $missing]} {
      puts "scan_enable: $corner $delay_type: [llength $missing] SCE pins have no path from scan_en, the first [lindex $missing 0]"
      incr failures
      continue
    }
    puts [format "scan_enable: %s %-8s arrival from the clock edge %8s ns at %s" $corner $label \
      [ns $worst_arrival] $worst_pin]
    if {$delay_type eq "max"} {
      puts [format "scan_enable: %s settling before the next active edge %s ns at %s, limit %.3f ns" \
        $corner [ns $worst_settling] $settling_pin $limit]
      if {$worst_settling * 1e9 > $limit} {
        puts "scan_enable: $corner settling is over the limit"
        incr failures
      }
    }
    if {[llength $partition_pins]} {
      puts "scan_enable: $corner $delay_type: $partition_reached of [llength $partition_pins] partition scan_en pins checked by their models"
    }
  }
}

if {$failures} {
  stop "$failures failures"
}
puts "scan_enable: done"
