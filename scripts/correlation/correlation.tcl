# Parasitics correlation

set block $env(BLOCK)
set side $env(SIDE)
set out $env(OUT)
set tech $env(TECH_DIR)
source $tech/setup.tcl
source blocks/$block/setup.tcl

proc progress {message} {
  puts "correlation: $::side: $message"
}

proc stop {message} {
  puts "correlation: $::side: $message"
  exit 1
}

# Write a file whole, so that a run that stops leaves none behind
proc write_result {file lines} {
  set channel [open $file.tmp w]
  foreach line $lines {
    puts $channel $line
  }
  puts $channel "end"
  close $channel
  file rename -force $file.tmp $file
}

# Read both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
foreach view $env(PARTITION_VIEWS) {
  regexp {_(slow|fast)\.lib$} $view -> corner
  read_liberty -corner $corner $view
}
progress "reading $env(DATABASE)"
read_db $env(DATABASE)
set block_db [ord::get_db_block]
set slow_scene [sta::find_scene slow]

# Sum the wire capacitance of every net at the slow corner
proc write_net_capacitance {file} {
  set lines {}
  set total 0.0
  foreach net [get_nets -hierarchical *] {
    set name [get_full_name $net]
    if {$name in $::power_nets} {
      continue
    }
    set capacitance [$net wire_capacitance $::slow_scene max]
    set total [expr {$total + $capacitance}]
    lappend lines "$name [format %.4f [expr {$capacitance * 1e15}]]"
  }
  write_result $file $lines
  progress "[llength $lines] nets, wire capacitance [format %.3f [expr {$total * 1e12}]] pF"
}

# Time the endpoints that the extracted side picked
proc write_endpoint_slacks {file} {
  set channel [open $::out/extract.endpoints r]
  set names [lmap line [split [string trim [read $channel]] \n] {lindex $line 0}]
  close $channel
  if {[lindex $names end] ne "end"} {
    stop "$::out/extract.endpoints is incomplete"
  }
  set lines {}
  foreach name [lrange $names 0 end-1] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      stop "no pin or port $name"
    }
    # Take the worst group's path
    # An endpoint can have a path in each group, such as a max_delay path beside its clock group's.
    set path_end [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    if {$path_end eq ""} {
      stop "no path to $name"
    }
    lappend lines "$name [format %.4f [get_property [lindex $path_end 0] slack]]"
  }
  write_result $file $lines
  set worst [tcl::mathfunc::min {*}[lmap line $lines {lindex $line 1}]]
  progress "[llength $lines] endpoints timed, worst [format %.3f $worst] ns"
}

# Write each net's length by layer
# The file is written by report_wire_length, which also logs every net.
proc write_lengths {file option} {
  set nets [get_nets -hierarchical *]
  report_wire_length -net $nets $option -verbose -file $file.tmp
  file rename -force $file.tmp $file
  progress "wrote lengths by layer to $file"
}

if {$side eq "extract"} {

  # Read the extraction at both corners
  # A net or pin of the SPEF that the database lacks means the file belongs to another netlist.
  foreach corner {slow fast} {
    set spef $env(SPEF_[string toupper $corner])
    progress "reading $spef at the $corner corner"
    tee -variable spef_messages [list read_spef -corner $corner $spef]
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $spef_messages]
    if {[llength $warnings]} {
      stop "[llength $warnings] warnings reading $spef, the first: [lindex $warnings 0]"
    }
  }

  # Read the constraints
  set ::clock_tree_built 1
  read_sdc $env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # Pick the worst endpoints
  set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count [expr {5 * $env(ENDPOINTS)}] \
    -endpoint_path_count 1]
  set ranked {}
  foreach path_end $path_ends {
    lappend ranked [list $path_end [get_property $path_end slack]]
  }
  set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$env(ENDPOINTS) - 1}]]
  if {[llength $ranked] < $env(ENDPOINTS)} {
    stop "only [llength $ranked] endpoints with a setup path"
  }
  set lines {}
  set path_nets [dict create]
  foreach item $ranked {
    lassign $item path_end slack
    lappend lines "[get_full_name [get_property $path_end endpoint]] [format %.4f $slack]"

    # Collect the nets along the path, the launch clock included
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        set net [get_nets -quiet [get_full_name $pin]]
      } else {
        set net [$pin net]
      }
      if {$net ne "" && $net ne "NULL"} {
        dict set path_nets [get_full_name $net] 1
      }
    }
  }
  write_result $out/extract.endpoints $lines
  progress "[llength $lines] endpoints, worst [format %.3f [lindex $ranked 0 1]] ns"
  write_result $out/path_nets.txt [dict keys $path_nets]
  progress "[dict size $path_nets] nets on their paths"

  write_net_capacitance $out/extract.nets
  write_lengths $out/extract.lengths -detailed_route

} else {

  # Remove the detailed routes and the old guides
  set stripped 0
  foreach net [$block_db getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
    $net clearGuides
  }
  progress "removed the routes of $stripped nets"
  if {[grt::have_detailed_routes]} {
    stop "detailed routes are left after removal"
  }

  # Time the placement
  source $tech/rc.tcl
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $env(SDC_FILE)
  set_propagated_clock [all_clocks]
  progress "layer RC on the placement"
  write_net_capacitance $out/placement.nets
  write_endpoint_slacks $out/placement.endpoints

  # Route as global_route does
  source $tech/routing.tcl
  source blocks/$block/clock.tcl
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access

  # Refine the gcell grid
  # The global router sizes its gcells at 15 pitches of the middle track pitch of Metal2 to Metal4.
  # Metal2 and Metal4 get tracks GCELL_DIVISOR times denser for the route, and their adjustments
  # are raised so that each gcell keeps the real track count. The kit's tracks come back after it.
  set divisor [expr {[info exists env(GCELL_DIVISOR)] ? $env(GCELL_DIVISOR) : 1}]
  set saved_tracks {}
  if {$divisor > 1} {
    set tech_adjustments {}
    set channel [open $tech/routing.tcl r]
    foreach line [split [read $channel] \n] {
      if {[regexp {^set_global_routing_layer_adjustment (\S+) (\S+)} $line -> layer adjustment]} {
        dict set tech_adjustments $layer $adjustment
      }
    }
    close $channel
    foreach layer_name {Metal2 Metal4} {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set grid [$block_db findTrackGrid $layer]
      set patterns_x {}
      set patterns_y {}
      for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
        lappend patterns_x [$grid getGridPatternX $index]
      }
      for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
        lappend patterns_y [$grid getGridPatternY $index]
      }
      lappend saved_tracks [list $layer $patterns_x $patterns_y]
      odb::dbTrackGrid_destroy $grid
      set grid [odb::dbTrackGrid_create $block_db $layer]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      foreach pattern $patterns_x {
        lassign $pattern origin count step
        if {$vertical} {
          $grid addGridPatternX $origin [expr {$count * $divisor}] [expr {$step / $divisor}]
        } else {
          $grid addGridPatternX $origin $count $step
        }
      }
      foreach pattern $patterns_y {
        lassign $pattern origin count step
        if {!$vertical} {
          $grid addGridPatternY $origin [expr {$count * $divisor}] [expr {$step / $divisor}]
        } else {
          $grid addGridPatternY $origin $count $step
        }
      }
      set adjustment [expr {[dict exists $tech_adjustments $layer_name] ? [dict get $tech_adjustments $layer_name] : 0.0}]
      set_global_routing_layer_adjustment $layer_name [expr {1.0 - (1.0 - $adjustment) / $divisor}]
    }
  }
  progress "gcell size [ord::dbu_to_microns [$block_db getGCellTileSize]] um"

  set route_start [clock milliseconds]
  global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $out/congestion.rpt \
    -critical_nets_percentage $critical_nets_percentage -verbose
  progress "global route took [format %.1f [expr {([clock milliseconds] - $route_start) / 1000.0}]] s"
  set grid [$block_db getGCellGrid]
  progress "gcell grid [llength [$grid getGridX]] by [llength [$grid getGridY]]"

  # Restore the kit's tracks
  foreach saved $saved_tracks {
    lassign $saved layer patterns_x patterns_y
    odb::dbTrackGrid_destroy [$block_db findTrackGrid $layer]
    set grid [odb::dbTrackGrid_create $block_db $layer]
    foreach pattern $patterns_x {
      $grid addGridPatternX {*}$pattern
    }
    foreach pattern $patterns_y {
      $grid addGridPatternY {*}$pattern
    }
  }

  # Time the global routes as the global route stage does
  # ESTIMATE_REACH replaces the flow's reach for trials.
  if {$env(GLOBAL_ROUTE_RC) ne ""} {
    source $env(GLOBAL_ROUTE_RC)
    progress "read $env(GLOBAL_ROUTE_RC)"
  }
  source flow/estimate.tcl
  set reach [expr {[info exists env(ESTIMATE_REACH)] ? $env(ESTIMATE_REACH) : $estimate_reach}]
  progress "layer RC on the global routes, [estimate_global_route $reach $out/estimate.usage]"

  write_net_capacitance $out/estimate.nets
  write_endpoint_slacks $out/estimate.endpoints
  write_lengths $out/estimate.lengths -global_route
}
progress done
