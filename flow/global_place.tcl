# Global placement

source flow/open.tcl
stage_start global_place
open_database $out/2_floorplan.odb
read_constraints

# Buffer the ports
buffer_ports -buffer_cell $port_driver

# Place
# Timing-driven placement works here because the scan flops are swapped in before it and stitched
# only after it. It cut the partition's setup TNS after repair_design from -3,069 to -17 ns.
global_placement -density $place_density -routability_driven -timing_driven -pad_left 0 -pad_right 0
estimate_parasitics -placement

# Stitch the scan chains by location
source flow/scan.tcl
global_connect

# Share tie cells
# The floorplan gives every tied pin its own tie cell. Neighbours in a 40 um grid square now share
# one, up to the Liberty fanout limit of 8, which removes most of them.
set tie_fanout 8
set tie_square [ord::microns_to_dbu 40.0]
set block_db [ord::get_db_block]
foreach tie [list $tie_low $tie_high] {
  lassign $tie tie_master tie_pin
  set candidates {}
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
      continue
    }
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {$y / $tie_square}] [expr {$x / $tie_square}] $x $inst]
  }
  set candidates [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $candidates]]]
  set before [llength $candidates]
  set removed 0
  set keeper ""
  set square ""
  foreach candidate $candidates {
    lassign $candidate row column x inst
    set net [[$inst findITerm $tie_pin] getNet]
    if {$keeper ne "" && $square eq [list $row $column] && [llength [$keeper_net getITerms]] <= $tie_fanout} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $keeper_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      continue
    }
    set keeper $inst
    set keeper_net $net
    set square [list $row $column]
  }
  puts "ties: $tie_master shared, [expr {$before - $removed}] of $before cells kept"
}
estimate_parasitics -placement

# Report
report_timing_summary $out/reports/global_place_timing.txt
report_design_area

write_stage $out/3_1_global_place.odb
stage_end
