# Global-route estimate

# Set the Steiner reach
# On release run R8's routed levels the guides read 1.4 to 3.3 times the extracted capacitance on
# nets under 22 um of route and 1.12 to 1.25 times up to 100 um, while the Steiner wire stayed
# within 8% in the partition at every length. Nets within 10 gcells (72 um) take it.
set estimate_reach 10

# Set the Steiner wire RC times a scale
proc set_steiner_wire_rc {scale} {
  foreach {corner values} $::steiner_wire_rc($::block) {
    lassign $values resistance capacitance
    set_wire_rc -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# Measure the guide usage of the given nets
# A gcell's usage on a layer is the count of guides that cross it over the layer's tracks in a
# gcell, and a net's usage the mean over the Metal2 to Metal5 gcells of its own guides. Returns a
# dict from net id to usage, for the nets of ids that have guides on those layers.
proc guide_usage {ids} {
  set block [ord::get_db_block]
  set tile [$block getGCellTileSize]
  set die [$block getDieArea]
  set x_origin [$die xMin]
  set y_origin [$die yMin]
  set last_column [expr {max(1, ([$die xMax] - $x_origin) / $tile) - 1}]
  set last_row [expr {max(1, ([$die yMax] - $y_origin) / $tile) - 1}]

  # Count the tracks in a gcell
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "estimate: no tracks on $name"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin track_count step
    } else {
      lassign [$grid getGridPatternX 0] origin track_count step
    }
    set tracks($layer) [expr {double($tile / $step)}]
  }

  # Count the guides in each gcell
  foreach net [$block getNets] {
    set boxes {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {![info exists tracks($layer)]} {
        continue
      }
      set box [$guide getBox]
      set x_low [expr {min(([$box xMin] - $x_origin) / $tile, $last_column)}]
      set x_high [expr {min(([$box xMax] - 1 - $x_origin) / $tile, $last_column)}]
      set y_low [expr {min(([$box yMin] - $y_origin) / $tile, $last_row)}]
      set y_high [expr {min(([$box yMax] - 1 - $y_origin) / $tile, $last_row)}]
      for {set x $x_low} {$x <= $x_high} {incr x} {
        for {set y $y_low} {$y <= $y_high} {incr y} {
          incr guides($layer,$x,$y)
        }
      }
      lappend boxes $layer $x_low $y_low $x_high $y_high
    }
    if {$boxes ne {}} {
      set net_boxes([$net getId]) $boxes
    }
  }

  # Average over each net's own gcells
  set usage {}
  foreach id $ids {
    if {![info exists net_boxes($id)]} {
      continue
    }
    set sum 0.0
    set cells 0
    foreach {layer x_low y_low x_high y_high} $net_boxes($id) {
      set layer_sum 0
      for {set x $x_low} {$x <= $x_high} {incr x} {
        for {set y $y_low} {$y <= $y_high} {incr y} {
          incr layer_sum $guides($layer,$x,$y)
        }
      }
      set sum [expr {$sum + $layer_sum / $tracks($layer)}]
      incr cells [expr {($x_high - $x_low + 1) * ($y_high - $y_low + 1)}]
    }
    dict set usage $id [expr {$sum / $cells}]
  }
  return $usage
}

# Estimate parasitics on the global routes
# Nets whose pins lie within reach gcells in x and in y take the placement's Steiner estimate,
# with the level's Steiner wire RC from the global-route layer RC. The rest keep their guides.
# Coupling per um follows the routing density, so each Steiner net's wire capacitance is scaled
# by the level's usage term on its guide usage. On release runs R8 and R10 this took the 200
# correlation endpoints beyond 0.286 ns from 0 and 9 to none in the partition (slice 0 buffer
# paths up to 0.34 ns optimistic before) and from 4 and 0 to none in the top.
# estimate_parasitics gives every net its guides again, so call this after each repair and
# before each report. A usage file, when named, receives each Steiner net's usage and scale.
proc estimate_global_route {reach {usage_file ""}} {
  set start [clock milliseconds]
  estimate_parasitics -global_routing

  # Read the level's Steiner wire RC and usage term
  if {![info exists ::steiner_wire_rc($::block)]} {
    error "estimate: the global-route layer RC has no Steiner wire RC for $::block"
  }
  if {![info exists ::steiner_usage_term($::block)]} {
    error "estimate: the global-route layer RC has no usage term for $::block"
  }
  lassign $::steiner_usage_term($::block) intercept slope low high
  set_steiner_wire_rc 1.0

  # Split the nets by pin span
  set limit [expr {$reach * [[ord::get_db_block] getGCellTileSize]}]
  set steiner {}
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
      lappend steiner $sta_net [$net getId]
    } else {
      incr guided
    }
  }

  # Scale each Steiner net by its usage
  # The scale is rounded to 0.01 and the nets are estimated by scale, so that the wire RC is set
  # once per step and not once per net.
  set usage [guide_usage [lmap {sta_net id} $steiner {set id}]]
  set groups {}
  set lines {}
  foreach {sta_net id} $steiner {
    set scale 1.0
    if {[dict exists $usage $id]} {
      set net_usage [dict get $usage $id]
      set scale [expr {round(100 * min(max($intercept + $slope * $net_usage, $low), $high)) / 100.0}]
      if {$usage_file ne ""} {
        lappend lines "[get_full_name $sta_net] [format %.4f $net_usage] [format %.2f $scale]"
      }
    }
    dict lappend groups $scale $sta_net
  }
  set scaled 0
  foreach scale [lsort -real [dict keys $groups]] {
    set_steiner_wire_rc $scale
    foreach sta_net [dict get $groups $scale] {
      est::estimate_parasitic_net $sta_net
    }
    if {$scale != 1.0} {
      incr scaled [llength [dict get $groups $scale]]
    }
  }
  set_steiner_wire_rc 1.0
  sta::delays_invalid

  # Write the usage of each Steiner net
  if {$usage_file ne ""} {
    set channel [open $usage_file.tmp w]
    puts $channel [join $lines \n]
    puts $channel end
    close $channel
    file rename -force $usage_file.tmp $usage_file
  }

  set scales [lsort -real [lsearch -all -inline -not -exact [dict keys $groups] 1.0]]
  set message "[expr {[llength $steiner] / 2}] nets within $reach gcells on the Steiner estimate,\
    $guided on their guides"
  if {$scaled} {
    append message ", $scaled Steiner nets scaled by guide usage\
      [format %.2f [lindex $scales 0]] to [format %.2f [lindex $scales end]]"
  } else {
    append message ", no Steiner net scaled by guide usage"
  }
  puts "estimate: $message"
  puts "estimate: took [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
  return $message
}
