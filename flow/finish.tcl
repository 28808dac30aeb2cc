# Fill and final checks

source flow/open.tcl
source flow/extract.tcl
stage_start finish

# Read the partitions' timing views
read_partition_views

open_database $out/5_3_eco.odb

# Fill the rows
# Plain fill only, because the kit's decap cells break M1.b beside routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check supplies and antennas
foreach net $power_nets {
  check_power_grid -net $net
}
check_antennas -report_file $out/reports/final_antennas.txt

# Write the final database
# This comes ahead of extraction, which drops the router's patches from the wires.
write_stage $out/6_final.odb
write_def $out/6_final.def.tmp
file rename -force $out/6_final.def.tmp $out/6_final.def
puts "flow: wrote $out/6_final.def"

# Read the constraints on the built tree
set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]

# Extract the parasitics
extract_corners $out/6_final
report_timing_summary $out/reports/final_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out/reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $out/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt
report_clock_skew > $out/reports/final_skew.txt

# Report the wire on the worst setup path
set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
set channel [open $out/reports/final_setup_wire.txt w]
puts $channel "Worst setup path at slow: [get_full_name [get_property $path startpoint]] to\
  [get_full_name [get_property $path endpoint]], slack [format %.3f [get_property $path slack]] ns"
puts $channel [format "%-48s %-16s %9s %9s %9s" net driver arrival wire_pF total_pF]
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  tee -quiet -variable text [list report_net -scene slow -digits 4 $net]
  if {![regexp -line {^ Wire capacitance: (?:[0-9.]+-)?([0-9.]+)$} $text -> wire] ||
      ![regexp -line {^ Total capacitance: (?:[0-9.]+-)?([0-9.]+)$} $text -> total]} {
    error "flow: no capacitance of $net in report_net"
  }
  puts $channel [format "%-48s %-16s %9.3f %9.4f %9.4f" $net [get_property [get_cells -of_objects $pin] ref_name] \
    [get_property $point arrival] $wire $total]
}
close $channel

# Report the size
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ni $fill_cells} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set channel [open $out/reports/final_size.txt w]
puts $channel "cells $cells"
puts $channel "cell_area_um2 [format %.1f $cell_area]"
puts $channel "macro_area_um2 [format %.1f $macro_area]"
puts $channel "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
close $channel
puts [exec cat $out/reports/final_size.txt]
stage_end
