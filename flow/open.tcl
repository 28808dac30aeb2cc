# Design loading

set block $env(BLOCK)
set out $env(OUT_DIR)
set tech $env(TECH_DIR)
source $tech/setup.tcl
source blocks/$block/setup.tcl
set_thread_count $env(THREADS)
file mkdir $out/reports

proc stage_start {name} {
  set ::stage_name $name
  set ::stage_clock [clock seconds]
  puts "flow: $::block $name started"
}

proc stage_end {} {
  set seconds [expr {[clock seconds] - $::stage_clock}]
  puts "flow: $::block $::stage_name done in $seconds s"
}

# Read views for both corners
define_corners {*}$corners
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Read the partitions' timing views
proc read_partition_views {} {
  foreach partition $::partition_masters {
    foreach corner $::corners {
      set view [file dirname $::out]/$partition/${partition}_$corner.lib
      if {[file readable $view]} {
        read_liberty -corner $corner $view
      } else {
        puts "flow: no $view yet, so paths into $partition are not timed"
      }
    }
  }
}

# Read the design
proc open_netlist {netlist} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef [concat $::macro_lefs $::block_lefs] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $::block
}

proc open_database {database} {
  read_db $database
}

# Read constraints and parasitics
# Collect STA warnings while the SDC is read, so that a name matching nothing can fail the check.
proc read_constraints {{free_test_ports 1}} {
  tee -variable ::sdc_messages [list read_sdc $::env(SDC_FILE)]
  set ::sdc_warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $::sdc_messages]

  # Free the scan enable, so that repair buffers its net and sees the shift paths too. The enable
  # itself stays untimed, as in both modes' SDC, which hold it by case analysis. Its settling time
  # at the SCE pins is measured by scripts/scan_enable instead.
  set test_ports [get_ports -quiet $::flow_free_ports]
  if {$free_test_ports && [llength $test_ports]} {
    unset_case_analysis $test_ports
    set_false_path -from $test_ports
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  source $::tech/rc.tcl
  set_dont_use [get_lib_cells -quiet $::dont_use]
}

proc slack_ns {value} {
  return [format %.3f [expr {$value * 1e9}]]
}

proc report_timing_summary {file {parasitics ""}} {
  set channel [open $file w]
  if {$parasitics ne ""} {
    puts $channel "parasitics $parasitics"
  }
  puts $channel "setup_wns_slow_ns [slack_ns [sta::worst_slack_scene slow max]]"
  puts $channel "setup_tns_slow_ns [slack_ns [sta::total_negative_slack_scene_cmd slow max]]"
  puts $channel "hold_wns_fast_ns [slack_ns [sta::worst_slack_scene fast min]]"
  puts $channel "hold_tns_fast_ns [slack_ns [sta::total_negative_slack_scene_cmd fast min]]"
  close $channel
  puts [exec cat $file]
}

proc write_stage {database} {
  write_db $database.tmp
  file rename -force $database.tmp $database
  puts "flow: wrote $database"
}
