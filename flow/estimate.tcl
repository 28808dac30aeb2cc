# Global-route estimate

# Set the Steiner reach
# On release run R8's routed levels the guides read 1.4 to 3.3 times the extracted capacitance on
# nets under 22 um of route and 1.12 to 1.25 times up to 100 um, while the Steiner wire stayed
# within 8% in the partition at every length. Nets within 10 gcells (72 um) take it.
set estimate_reach 10

# Estimate parasitics on the global routes
# Nets whose pins lie within reach gcells in x and in y take the placement's Steiner estimate,
# with the level's Steiner wire RC from the global-route layer RC. The rest keep their guides.
# estimate_parasitics gives every net its guides again, so call this after each repair and
# before each report.
proc estimate_global_route {reach} {
  estimate_parasitics -global_routing

  # Set the level's Steiner wire RC
  if {![info exists ::steiner_wire_rc($::block)]} {
    error "estimate: the global-route layer RC has no Steiner wire RC for $::block"
  }
  foreach {corner values} $::steiner_wire_rc($::block) {
    lassign $values resistance capacitance
    set_wire_rc -corner $corner -signal -resistance $resistance -capacitance $capacitance
    set_wire_rc -corner $corner -clock -resistance $resistance -capacitance $capacitance
  }

  set limit [expr {$reach * [[ord::get_db_block] getGCellTileSize]}]
  set steiner 0
  set guided 0
  foreach sta_net [get_nets -hierarchical *] {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$span <= $limit} {
      est::estimate_parasitic_net $sta_net
      incr steiner
    } else {
      incr guided
    }
  }
  sta::delays_invalid
  set message "$steiner nets within $reach gcells on the Steiner estimate, $guided on their guides"
  puts "estimate: $message"
  return $message
}
