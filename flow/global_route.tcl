# Global route

source flow/open.tcl
stage_start global_route

# Read the partitions' timing views
read_partition_views

open_database $out/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_max_transition $max_transition [current_design]
set_propagated_clock [all_clocks]
source blocks/$block/clock.tcl
source $tech/routing.tcl
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Guard the partition inputs
# The partition abstract carries no antenna areas, so check_antennas cannot see the gates behind its
# pins. Place a diode beside every partition input and beside every gate that a partition drives.
set diodes 0
set antenna_master [[ord::get_db] findMaster $antenna_cell]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $partition_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set guarded {}
    if {[$iterm isInputSignal]} {
      lappend guarded $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lappend guarded $load
        }
      }
    }
    foreach pin $guarded {
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        set box [[$pin getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set diode [odb::dbInst_create [ord::get_db_block] $antenna_master partition_diode_$diodes]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
if {$diodes} {
  puts "flow: placed $diodes diodes at partition pins"
  global_connect
  detailed_placement
  check_placement -verbose
}

# Route
# Leave a few overflowed edges to the detailed router, which reports the count.
pin_access
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $out/reports/congestion.rpt \
  -critical_nets_percentage $critical_nets_percentage -verbose
source $tech/rc_global_route.tcl
source flow/estimate.tcl
set estimate [estimate_global_route $estimate_reach]
report_timing_summary $out/reports/global_route_first_timing.txt "global-route estimate, $estimate"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  > $out/reports/global_route_first_setup.txt

# Report the spine channels
# The north-south nets of the top pass beside the history SRAM stack, between the partitions' inner
# edges and the stack. Count the route guides that cross each channel level with the stack's middle.
if {$partition_masters ne ""} {
  set block_db [ord::get_db_block]
  set die [$block_db getDieArea]
  set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set west_edge [$die xMin]
  set east_edge [$die xMax]
  set stack_left [$die xMax]
  set stack_right [$die xMin]
  set stack_bottom [$die yMax]
  set stack_top [$die yMin]
  foreach inst [$block_db getInsts] {
    set box [$inst getBBox]
    set name [[$inst getMaster] getName]
    if {$name in $partition_masters} {
      if {[$box xMax] < $die_centre} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
      } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
      }
    } elseif {$name in $sram_masters} {
      set stack_left [expr {min($stack_left, [$box xMin])}]
      set stack_right [expr {max($stack_right, [$box xMax])}]
      set stack_bottom [expr {min($stack_bottom, [$box yMin])}]
      set stack_top [expr {max($stack_top, [$box yMax])}]
    }
  }
  set cut [expr {($stack_bottom + $stack_top) / 2}]
  set report [open $out/reports/channels.txt w]
  foreach {side low high} [list west $west_edge $stack_left east $stack_right $east_edge] {
    set crossings {Metal2 0 Metal4 0}
    foreach net [$block_db getNets] {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[dict exists $crossings $layer] && [$box yMin] <= $cut && [$box yMax] >= $cut &&
            $centre > $low && $centre < $high} {
          dict incr crossings $layer
        }
      }
    }
    set width [ord::dbu_to_microns [expr {$high - $low}]]
    set tracks [expr {int($width / 0.48)}]
    puts $report "$side channel: [format %.2f $width] um wide, $tracks tracks a layer,\
      guides across its middle: Metal2 [dict get $crossings Metal2], Metal4 [dict get $crossings Metal4]"
  }
  close $report
  puts [exec cat $out/reports/channels.txt]
}

# Repair setup on the global routes
# On release run R8's trees the first estimate read -0.48 ns in the partition and -0.54 ns at the
# top, against a floor of -0.25 ns. Nets that the repair changes take their guides until the
# estimate that follows.
set repair_start [clock seconds]
repair_timing -setup -setup_margin 0 -repair_tns 100 -match_cell_footprint
puts "flow: setup repair took [expr {[clock seconds] - $repair_start}] s"
set estimate [estimate_global_route $estimate_reach]
report_timing_summary $out/reports/global_route_setup_repair_timing.txt "global-route estimate, $estimate"

# Repair slew and hold
# Nets that pass round a tap SRAM first show their length here, as slew and hold misses that the
# placement estimate did not see. Slew is repaired with 20% in hand.
if {$route_repair} {
  set repair_start [clock seconds]
  repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
  set_dont_use [get_lib_cells $hold_cells]

  # Repair slew after hold repair
  # A delay cell can drive a long net alone. In run R1 one drove a tap SRAM data input 320 um away
  # at 0.72 ns of slew, against the SRAM's 0.595 ns limit.
  repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
  puts "flow: slew and hold repair took [expr {[clock seconds] - $repair_start}] s"
}

# Legalize and route again
# Repair buffers of nets that pass round a tap SRAM can lie far from a free row. The design is
# routed afresh, because an incremental route after a repair this size stopped with GRT-0229.
detailed_placement -max_displacement {2000 300}
check_placement -verbose
global_connect
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $out/reports/congestion_repair.rpt \
  -critical_nets_percentage $critical_nets_percentage -verbose
set estimate [estimate_global_route $estimate_reach]
report_timing_summary $out/reports/global_route_repair_timing.txt "global-route estimate, $estimate"

# Repair antennas
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $out/reports/global_route_antennas.txt
set estimate [estimate_global_route $estimate_reach]

# Report timing and area
write_guides $out/reports/route.guide
report_timing_summary $out/reports/global_route_timing.txt "global-route estimate, $estimate"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out/reports/global_route_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $out/reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/global_route_electrical.txt
report_design_area

write_stage $out/5_1_grt.odb
stage_end
