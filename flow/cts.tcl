# Clock tree

source flow/open.tcl
source flow/rebuffer.tcl
stage_start cts

# Read the partitions' timing views
read_partition_views

open_database $out/3_place.odb
read_constraints
set_max_transition $max_transition [current_design]
source blocks/$block/clock.tcl
estimate_parasitics -placement

# Build the tree
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -macro_clustering_size $cts_macro_cluster_size \
  -balance_levels -repair_clock_nets

# Split clock nets over the fanout limit
# The builder can leave the root of a gated subtree with 16 loads, twice the kit's limit. Each such
# net is split into groups of 8 loads, taken in order of position, behind a buffer of their own.
set split_nets 0
set split_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni [concat $cts_buffers $cts_root_buffer]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] <= $cts_cluster_size} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $cts_cluster_size} {
    set pins {}
    foreach load [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]] {
      lappend pins [get_pins [lindex $load 2]]
    }
    # Name the buffer and its net, because insert_buffer crashes while making up a name here.
    insert_buffer -buffer_cell [lindex $cts_buffers end] -net [get_nets [$net getName]] -load_pins $pins \
      -buffer_name clock_split_$split_buffers -net_name clock_split_net_$split_buffers
    incr split_buffers
  }
  incr split_nets
}
puts "flow: split $split_nets clock nets over the fanout limit"
global_connect

# Take the balancing delay buffers off the SRAM clock branches
# A delay buffer whose loads are all SRAM clock pins is removed and its loads join its input net,
# until none is left. In run T9 up to nine such buffers balanced a history SRAM against the top's
# delayed register tree and clocked it 1.4 ns after its read registers, and the read path missed
# setup by 0.48 ns. An earlier SRAM clock also needs no delay cells for the hold of the SRAM inputs.
set early_buffers 0
if {$early_macro_clocks} {
  set block_db [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block_db getInsts] {
      if {![string match *delaybuf* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set macro_loads 0
      foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] getName] in $sram_masters} {
          incr macro_loads
        }
      }
      if {$macro_loads == 0 || $macro_loads != [llength $loads]} {
        continue
      }
      set input_net [[$inst findITerm A] getNet]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr early_buffers
      set removed 1
      break
    }
  }
}
puts "flow: removed $early_buffers delay buffers ahead of SRAM clock pins"

# Move SRAM clock pins ahead of delay strings that they share
# A string that also clocks a clock gate stays, so the SRAM's pin moves to the net ahead of its
# first delay buffer and a buffer left without loads goes. In release run R12 the top's history
# SRAMs 0 and 1 shared nine delay buffers with four spine clock gates, and the 459 hold buffers
# that their inputs then needed stopped the routed ECO.
set moved_pins 0
if {$early_macro_clocks} {
  set block_db [ord::get_db_block]
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set source $net
      while {1} {
        set driver NULL
        foreach other [$source getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "NULL" || ![string match *delaybuf* [$driver getName]]} {
          break
        }
        set source [[$driver findITerm A] getNet]
      }
      if {$source ne $net} {
        $iterm disconnect
        $iterm connect $source
        incr moved_pins
      }
    }
  }
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block_db getInsts] {
      if {![string match *delaybuf* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr early_buffers
      set removed 1
      break
    }
  }
}
puts "flow: moved $moved_pins SRAM clock pins ahead of shared delay strings, $early_buffers delay buffers removed in all"

# Feed the partitions' clock pins from a branch of their own
# In release run R7 two leaf buffers each drove two partition pins 1,145 um apart through 1.8 kohm
# of wire, so the pins saw 0.62 ns of slew at fast. The timing model assumes a sharp clock, and
# flat timing clocked u_channel3 0.114 ns later than the model did. Each pin now gets a root-size
# buffer beside it, and the buffers of each column hang on one buffer level with the middle of
# their pins, behind one buffer beside the tree's root. The branch has as many buffers as the
# builder's path from the root to the partitions.
proc create_clock_buffer {name x y} {
  global cts_root_buffer
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
  set site [[lindex [$block getRows] 0] getSite]
  set x [expr {$x - $x % [$site getWidth]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_clock_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return $net
}

set partition_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $partition_masters} {
    lappend partition_pins [$inst findITerm $partition_clock_pin]
  }
}
if {[llength $partition_pins] > 0} {
  # Find the root of the tree that reaches the partitions
  set root [[[[lindex $partition_pins 0] getNet] getFirstOutput] getInst]
  while {[[[$root findITerm A] getNet] getBTerms] eq ""} {
    set root [[[[$root findITerm A] getNet] getFirstOutput] getInst]
  }
  set root_net [[$root findITerm X] getNet]
  lassign [$root getLocation] root_x root_y

  # Place a buffer beside each pin and one for each column of pins
  set columns [dict create]
  foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [[$iterm getInst] getBBox]
    set offset [ord::microns_to_dbu $partition_clock_offset]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - $offset}]
    } else {
      set x [expr {[$box xMax] + $offset}]
    }
    dict lappend columns $x [list $iterm $pin_y]
  }
  set column_inputs {}
  set index 0
  dict for {x pins} $columns {
    set pin_inputs {}
    set sum_y 0
    foreach pin $pins {
      lassign $pin iterm pin_y
      $iterm disconnect
      set buffer [create_clock_buffer clkbuf_partition_pin_$index $x $pin_y]
      connect_clock_net clknet_partition_pin_$index $buffer [list $iterm]
      lappend pin_inputs [$buffer findITerm A]
      incr sum_y $pin_y
      incr index
    }
    set column [llength $column_inputs]
    set buffer [create_clock_buffer clkbuf_partition_column_$column $x [expr {$sum_y / [llength $pins]}]]
    connect_clock_net clknet_partition_column_$column $buffer $pin_inputs
    lappend column_inputs [$buffer findITerm A]
  }

  # Hang the columns on one buffer beside the root
  set buffer [create_clock_buffer clkbuf_partition_root $root_x $root_y]
  connect_clock_net clknet_partition_root $buffer $column_inputs
  [$buffer findITerm A] connect $root_net
  global_connect
  puts "flow: fed [llength $partition_pins] partition clock pins from [$root getName] through [expr {$index + [llength $column_inputs] + 1}] buffers"
}

# Legalize the tree buffers
set_placement_padding -global -left 0 -right 0
detailed_placement

# Hold the partition clock branch in place
# improve_placement below moved its buffers up to 390 um from the partitions' pins in trial run T17.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_partition_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts "flow: [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
}

# Time against the built tree
# Reading the SDC again after the tree moves every port budget onto the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_max_transition $max_transition [current_design]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary $out/reports/cts_tree_timing.txt

# Repair setup
repair_design -cap_margin 20 -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint

# Remove strings of repair buffers
# Setup repair strung 20 rebuffer cells on one path in run P13 (0.18 ns short at sign-off), and
# every repair after a removal strings some again (run P14). Two rounds remove and repair, and the
# last strings are removed without a repair.
for {set round 0} {$round < 2} {incr round} {
  if {[remove_strung_rebuffers] == 0} {
    break
  }
  estimate_parasitics -placement
  repair_design -cap_margin 20 -match_cell_footprint
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
}
if {[remove_strung_rebuffers] > 0} {
  estimate_parasitics -placement
  repair_design -cap_margin 20 -match_cell_footprint
}
global_connect

# Repair hold with delay cells at both corners
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
set_dont_use [get_lib_cells $hold_cells]

# Repair slew once more
# A delay cell from hold repair can drive a long net alone. In run R1 one drove a tap SRAM data
# input 320 um away at 0.72 ns of slew.
repair_design -cap_margin 20 -match_cell_footprint
global_connect

# Legalize
detailed_placement
improve_placement
optimize_mirroring

# Repair the nets that legalization stretched
# improve_placement moves cells without a bound. In release run R2 it left a net at the top with
# 1.76 ns of slew after the repair above had found none, and the stage read -1.047 ns.
estimate_parasitics -placement
repair_design -cap_margin 20 -match_cell_footprint
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing and the tree
report_timing_summary $out/reports/cts_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out/reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $out/reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/cts_electrical.txt
report_clock_skew > $out/reports/cts_skew.txt
report_clock_min_period > $out/reports/cts_period.txt
report_clock_latency -include_internal_latency > $out/reports/cts_latency.txt
report_checks -path_delay min -scenes slow -to $macro_inputs -group_path_count 5 \
  -format full_clock_expanded > $out/reports/cts_macro_hold.txt

# Count the tree and hold cells
set clock_buffers 0
set hold_buffers 0
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getName] in $hold_cells} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  } elseif {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_buffers
  }
}
set channel [open $out/reports/cts_size.txt w]
puts $channel "clock_buffers $clock_buffers"
puts $channel "hold_buffers $hold_buffers"
puts $channel "hold_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]"
puts $channel "cell_area_um2 [format %.1f $cell_area]"
close $channel
puts [exec cat $out/reports/cts_size.txt]

write_stage $out/4_cts.odb
stage_end
