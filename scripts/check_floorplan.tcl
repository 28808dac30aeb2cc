# Floorplan and scan check

set block $env(BLOCK)
set out [expr {[info exists env(OUT_DIR)] ? $env(OUT_DIR) : "build/$block"}]
set tech [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "build/tech"}]
set floorplan_db [expr {[info exists env(FLOORPLAN_DB)] ? $env(FLOORPLAN_DB) : "$out/2_floorplan.odb"}]
set placed_db [expr {[info exists env(PLACED_DB)] ? $env(PLACED_DB) : "$out/3_place.odb"}]
source $tech/setup.tcl
source blocks/$block/setup.tcl

set passed 0
set failed 0

proc verdict {name ok text} {
  if {$ok} {
    incr ::passed
    puts "check_floorplan: PASS $name: $text"
  } else {
    incr ::failed
    puts "check_floorplan: FAIL $name: $text"
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST} ||
    [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]}]
}

# Layer order from Metal1 upwards
proc layer_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "check_floorplan: unknown layer $name"
  }
  return [$layer getRoutingLevel]
}

# Plan targets
set plan_scan_chains 4
set plan_utilization 0.56
set utilization_margin 0.02
set plan_aspect 1.4
set aspect_margin 0.05
set plan_top_signal Metal5

# Read the placed design
puts "check_floorplan: reading $placed_db"
read_db $placed_db
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set die [$block_db getDieArea]

# Hold the flow settings to the targets
puts "check_floorplan: $block settings"
set lowest_signal [lindex $signal_layers 0]
set highest_signal [lindex $signal_layers end]
verdict settings/signal_layers [expr {[layer_level $lowest_signal] >= [layer_level Metal1] &&
  [layer_level $highest_signal] <= [layer_level $plan_top_signal]}] \
  "signals route on $lowest_signal to $highest_signal (Metal1 to $plan_top_signal allowed)"
verdict settings/pin_layer [expr {[layer_level $pin_layer] >= [layer_level $lowest_signal] &&
  [layer_level $pin_layer] <= [layer_level $highest_signal]}] "pins on $pin_layer"
verdict settings/utilization [expr {abs($target_utilization - $plan_utilization) < 1e-6}] \
  "target_utilization is $target_utilization (plan $plan_utilization)"
verdict settings/scan_chains [expr {$scan_chains == $plan_scan_chains}] \
  "scan_chains is $scan_chains (plan $plan_scan_chains)"
verdict settings/halo [expr {$sram_halo > 0}] "SRAM halo is $sram_halo um"

# Read the floorplan into a database of its own
# Open it beside the placed design, because OpenROAD can't replace the database of a session.
puts "check_floorplan: reading $floorplan_db"
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set core_width_um [microns [$floorplan_core dx]]
set core_height_um [microns [$floorplan_core dy]]
set core_area [expr {$core_width_um * $core_height_um}]

# Measure utilization at the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {![is_physical $master]} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict floorplan/utilization [expr {abs($utilization - $plan_utilization) <= $utilization_margin + 1e-9}] \
  [format "%.1f%% of the %.0f um2 core (%.0f um2 cells, %.0f um2 SRAM), target %.0f +- %.0f points" \
  [expr {100 * $utilization}] $core_area $cell_area $macro_area [expr {100 * $plan_utilization}] \
  [expr {100 * $utilization_margin}]]

set aspect [expr {$core_width_um / $core_height_um}]
verdict floorplan/aspect [expr {abs($aspect - $plan_aspect) <= $aspect_margin}] \
  [format "core %.2f x %.2f um, %.3f:1 (target %.1f:1)" $core_width_um $core_height_um $aspect $plan_aspect]

set srams {}
set cells {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_sram} {
    lappend srams $inst
  } elseif {![$master isBlock] && ![is_physical $master]} {
    lappend cells $inst
  }
}
verdict placement/srams [expr {[llength $srams] == 3}] "[llength $srams] instances of $tap_sram (plan 3)"

# Check every cell is placed
set unplaced 0
foreach inst [concat $srams $cells] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict placement/placed [expr {$unplaced == 0}] "$unplaced of [llength [concat $srams $cells]] instances unplaced"

# Check the keep-out around each SRAM
set halo [ord::microns_to_dbu $sram_halo]
set intruders {}
foreach sram $srams {
  set box [$sram getBBox]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      lappend intruders "[$inst getName] near [$sram getName]"
    }
  }
}
verdict placement/keepout [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside the $sram_halo um halo of an SRAM [lrange $intruders 0 2]"

# Check the SRAMs lie flush with the far edge, one per band, pins facing their own logic
set band_height [expr {[$core dy] / 3.0}]
set bands {}
foreach sram $srams {
  set name [$sram getName]
  set box [$sram getBBox]
  set orient [$sram getOrient]
  verdict macro/$name/west [expr {[$box xMin] == [$core xMin]}] \
    "left edge at [microns [$box xMin]] um, core edge at [microns [$core xMin]] um"
  set band [expr {int(([$box yMin] - [$core yMin]) / $band_height)}]
  lappend bands $band
  set inside [expr {[$box yMax] <= [$core yMin] + ($band + 1) * $band_height + 1}]
  verdict macro/$name/band [expr {$band >= 0 && $band < 3 && $inside}] "in band $band of 3"

  # Find the side that carries the signal pins
  set pin_low 0
  set pin_high 0
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
      incr pin_low
    } else {
      incr pin_high
    }
  }
  set pin_side [expr {$pin_low > $pin_high ? "south" : "north"}]

  # Find where the logic on its data and address nets sits
  # Leave out the clock and other wide nets, which reach the whole block, and the tie cells.
  set sum 0.0
  set count 0
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $sram && ![[$inst getMaster] isBlock] && ![string match *tie* [[$inst getMaster] getName]]} {
        set sum [expr {$sum + [lindex [$inst getLocation] 1]}]
        incr count
      }
    }
  }
  set logic_side none
  if {$count > 0} {
    set logic_y [expr {$sum / $count}]
    set logic_side [expr {$logic_y < [$box yMin] ? "south" : ($logic_y > [$box yMax] ? "north" : "level")}]
  }
  verdict macro/$name/orientation [expr {$orient in {R0 MX} && $pin_side eq $logic_side}] \
    "$orient, pins on its $pin_side edge, its logic to the $logic_side"
}
verdict macro/bands [expr {[llength [lsort -unique $bands]] == [llength $srams]}] "SRAM bands $bands"

# Check every signal pin is on the spine-facing edge
set stray {}
set high_pins {}
set signal_pins 0
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] != [$die xMax]} {
        lappend stray [$bterm getName]
      }
      if {[[$box getTechLayer] getRoutingLevel] > [layer_level $highest_signal]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict pins/east [expr {$signal_pins > 0 && [llength $stray] == 0}] \
  "[llength $stray] of $signal_pins signal pins off the east edge [lrange $stray 0 4]"
verdict pins/layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $highest_signal [lrange $high_pins 0 4]"

# Check signal wiring stays on the signal layers
set high_wires {}
foreach net [$block_db getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach box [[$net getWire] getGeometry] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [layer_level $highest_signal]} {
      lappend high_wires [$net getName]
      break
    }
  }
}
verdict routing/layers [expr {[llength $high_wires] == 0}] \
  "[llength $high_wires] signal nets wired above $highest_signal [lrange $high_wires 0 4]"

# Trace a pin back through buffers to the flip-flop or port that drives it
proc driver_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source $other
      }
    }
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return [list flop $inst]
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return [list cell $inst]
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Follow each chain from its scan input
set flops {}
set plain {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  } elseif {[$master isSequential] && [string match *df* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
verdict scan/full [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
  "[llength $flops] scan flip-flops, [llength $plain] plain ones [lrange $plain 0 2]"

set next [dict create]
set heads {}
foreach flop $flops {
  set source [driver_of [$flop findITerm SCD]]
  lassign $source kind name
  if {$kind eq "flop"} {
    dict lappend next [$name getName] $flop
  } elseif {$kind eq "port" && [string match scan_in* $name]} {
    lappend heads [list $name $flop]
  }
}
set lengths {}
set broken {}
foreach head [lsort -dictionary -index 0 $heads] {
  lassign $head port flop
  set length 1
  while {[dict exists $next [$flop getName]]} {
    set following [dict get $next [$flop getName]]
    if {[llength $following] != 1} {
      lappend broken "[$flop getName] feeds [llength $following] scan inputs"
      break
    }
    set flop [lindex $following 0]
    incr length
  }
  lappend lengths $length
  puts "check_floorplan: chain from $port has $length flip-flops"
}
set outputs 0
foreach bterm [$block_db getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    foreach other [[$bterm getNet] getITerms] {
      if {[$other isOutputSignal] && [lindex [driver_of $other] 0] eq "flop"} {
        incr outputs
      }
    }
  }
}
set chained [expr {[llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0}]
verdict scan/chains [expr {[llength $lengths] == $plan_scan_chains && $outputs == $plan_scan_chains}] \
  "[llength $lengths] chains from scan_in, $outputs reach scan_out (plan $plan_scan_chains)"
verdict scan/complete [expr {$chained == [llength $flops] && [llength $broken] == 0}] \
  "$chained of [llength $flops] scan flip-flops on a chain [lrange $broken 0 1]"
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict scan/balance [expr {$longest <= 1.1 * $shortest}] \
    "chains of $shortest to $longest flip-flops (within 10%)"
} else {
  verdict scan/balance 0 "no chain found"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
