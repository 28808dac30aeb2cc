# Timing ECO on the routed layout

source flow/open.tcl
source flow/rebuffer.tcl
stage_start eco

# Read the partitions' timing views
read_partition_views

# Pick the round's databases
# Repairs see no parasitics of the routes that they change, so each round starts from the extraction
# of the one before and judges it: in run R3 the partition's repair read +0.053 ns and its rerouted
# layout -0.125 ns, and in trial F4 the second round read +0.096 ns and the final extraction
# -0.046 ns. Rounds go on while the extraction misses a check, up to the level's cap; the round
# after the cap only judges, and stops the stage on a miss.
source flow/eco_rounds.tcl
set eco_round $env(ECO_ROUND)
set eco_rounds $env(ECO_ROUNDS)
set eco_input [eco_round_input $eco_round]
set eco_output 5_2_eco_$eco_round
open_database $out/$eco_input.odb
source $tech/routing.tcl
source $tech/rc_global_route.tcl
source blocks/$block/clock.tcl
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source blocks/$block/eco.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Time the extracted layout
foreach corner {slow fast} {
  read_spef -corner $corner $out/${eco_input}_$corner.spef
}
report_timing_summary $out/reports/eco_${eco_round}_start_timing.txt
set figures [extracted_figures]
set summary [join [lmap {name value} $figures {format "%s %s" $name $value}] ", "]
set channel [open $out/reports/eco_rounds.txt a]
puts $channel "round $eco_round start ($eco_input extracted): $summary"
close $channel
puts "flow: round $eco_round starts from $eco_input, extracted: $summary"
if {[figures_met $figures] || !$eco_repair} {
  if {!$eco_repair} {
    puts "flow: no timing ECO for $block"
  } else {
    puts "flow: $eco_input meets every check on its extraction, so it is the ECO's result"
  }
  write_stage $out/5_3_eco.odb
  stage_end
  exit
}
if {$eco_round > $eco_rounds} {
  error "flow: $eco_input still misses after $eco_rounds ECO rounds: $summary"
}

# Note the pins that miss hold on the extraction
# Hold repair can pass a pin that misses on the extraction. In release run R13 it found no
# violation at scan inputs in u_solver that missed by 0.02 ns on two extractions in a row, so a
# pin that misses at the start of two rounds in a row gets a delay cell below.
set hold_pins {}
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100 \
      -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] in $async_pins} {
      continue
    }
    lappend hold_pins [get_full_name $pin]
  }
}
set hold_pins [lsort -unique $hold_pins]
set channel [open $out/reports/eco_hold_pins_$eco_round.txt w]
puts $channel [join $hold_pins \n]
close $channel
set repeated_hold_pins {}
set previous $out/reports/eco_hold_pins_[expr {$eco_round - 1}].txt
if {$eco_round > 1 && [file readable $previous]} {
  set channel [open $previous r]
  set before [split [string trim [read $channel]] \n]
  close $channel
  foreach name $hold_pins {
    if {$name in $before} {
      lappend repeated_hold_pins $name
    }
  }
}
puts "flow: [llength $hold_pins] pins miss hold on the extraction, [llength $repeated_hold_pins] of them in the round before too"

# Hold every net to the flow's slew target
set_max_transition $max_transition [current_design]

# Repair by sizing alone in the last rounds
# A round that only resizes cells within their footprints makes no new net, so what it sees is the
# extraction of routes that stay, with the resized cells' pins.
set sizing_only [expr {$eco_round >= $eco_sizing_round}]
if {$sizing_only} {
  puts "flow: round $eco_round repairs setup by sizing within the footprint alone"
}

# Note the SRAM inputs near their slew limit
# The repairs below see no parasitics on the nets that they change, so slew is read here on the
# round's extraction. Clock pins stay on the tree.
set slow_sram_inputs {}
if {$eco_sram_input_buffers} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $sram_masters} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![string match *CLK [get_full_name $pin]] && [get_property $pin slew_max] > $eco_sram_input_slew} {
        lappend slow_sram_inputs [get_full_name $pin]
      }
    }
  }
  puts "flow: [llength $slow_sram_inputs] SRAM inputs over $eco_sram_input_slew ns of slew"
}

# Note each net's pins and each cell's place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set block_db [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block_db getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block_db getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Route the nets with antenna diodes globally again
# Their guides date from the global route stage, and the router's antenna repair added diodes to
# some of them later. Rebuffering such a net stopped the partition's ECO with RSZ-0074 (a route to
# one of its three pins).
proc reconnect_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
      return
    }
  }
}
global_route -start_incremental
set diode_nets 0
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_cell} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      reconnect_driver $net
      incr diode_nets
    }
  }
}
global_route -end_incremental
puts "flow: routed $diode_nets nets with antenna diodes globally again"

# Remove strings of repair buffers
# The repair below buffers the joined nets again where it must. Sizing rounds keep them.
if {!$sizing_only} {
  remove_strung_rebuffers
}

# Track the edits for an incremental route
# Buffers are removed ahead of this, because the incremental route stopped with GRT-0703 on nets that
# remove_buffers joined. Each joined net is reconnected at its driver instead, so that the
# incremental route routes it again.
global_route -start_incremental
foreach net [$block_db getNets] {
  if {[$net isSpecial] || [dict exists $nets_before [$net getName]] &&
      [dict get $nets_before [$net getName]] eq [net_pins $net]} {
    continue
  }
  reconnect_driver $net
}

# Buffer SRAM outputs over their capacitance limit
# repair_design leaves a macro's output alone: in release run R2 two history SRAM read outputs
# kept 80.6 and 67.7 fF against their 64 fF limit through the ECO. A buffer next to each such pin
# now drives the net's loads. The pins are listed once, and each gets one buffer: the pin's net
# keeps its extracted wire until the next extraction, so it still reads over the limit after its
# buffer, and in release run R15 reading the worst pin again after each buffer strung 64 buffers
# on one history SRAM output (-8.6 ns of setup on the next extraction).
set sram_buffers 0
foreach name [limit_violators capacitance] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output" ||
      [get_property [get_cells -of_objects $pin] ref_name] ni $sram_masters} {
    continue
  }
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $port_driver -net $net \
    -load_pins [get_pins -of_objects $net -filter "direction == input"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_output_buffer_${eco_round}_$sram_buffers \
    -net_name sram_output_net_${eco_round}_$sram_buffers
  incr sram_buffers
}
puts "flow: buffered $sram_buffers SRAM outputs over their capacitance limit"

# Buffer SRAM inputs near their slew limit
# This is done ahead of the repairs, so that hold repair sees the buffer. In release run R10 a
# buffer put on a history SRAM write enable after hold repair sharpened its edge, and the pin
# missed hold by 0.013 ns.
proc buffer_sram_input {pin} {
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $::port_driver -net $net -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_input_buffer_${::eco_round}_$::sram_input_buffers \
    -net_name sram_input_net_${::eco_round}_$::sram_input_buffers
  incr ::sram_input_buffers
}
set sram_input_buffers 0
foreach name $slow_sram_inputs {
  buffer_sram_input [get_pins $name]
}
set near_limit $sram_input_buffers
puts "flow: buffered $near_limit SRAM inputs near their slew limit"

# Upsize clock buffers that drive register clock pins too slowly
# Sign-off holds clock pin slew to 150 ps at the typical corner, about 200 ps at slow. In release
# run R2 a leaf buffer of the sample clock reached four registers over a 900 um detour at 160 ps
# typical. Each clock buffer whose loads see more than 170 ps at slow takes the root's size.
set clock_pin_slew_limit 0.17
set upsized {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_pin_slew_limit} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] in $cts_buffers && [get_full_name $cell] ni $upsized} {
      replace_cell $cell $cts_root_buffer
      lappend upsized [get_full_name $cell]
    }
  }
}
puts "flow: upsized [llength $upsized] clock buffers over the clock pin slew limit"

# Upsize clock buffers on long tree nets
# The tree builder estimates each net as straight, but a net from a branch point in one band to
# loads in the next goes round the tap SRAM between them. In release run R4 nets of 0.17 and
# 0.18 pF clocked a filter product's launching register 0.37 ns after its capturing one. A tree
# buffer whose output slews over 120 ps at slow takes the root's size.
set tree_slew_limit 0.12
set detour_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [[$inst getMaster] getName] ni $cts_buffers || $name in $upsized} {
    continue
  }
  set cell [get_cells $name]
  if {[get_property [get_pins -of_objects $cell -filter "direction == output"] slew_max] > $tree_slew_limit} {
    replace_cell $cell $cts_root_buffer
    lappend upsized $name
    incr detour_buffers
  }
}
puts "flow: upsized $detour_buffers clock buffers on long tree nets"

# Keep weak buffers out of the repairs
# The repairs see the extracted values of every net that they do not touch, but a net that they make
# has only its estimate until the next extraction (before the estimate, none at all, and the timer
# took wire load models, EST-0027). In run R5 two sg13g2_buf_1 from the top's second round were left driving 0.20 and 0.25 pF at 1.3
# and 1.6 ns of slew, and the routed top fell from -0.750 to -2.016 ns.
if {$eco_weak_buffers ne ""} {
  set_dont_use [get_lib_cells $eco_weak_buffers]
}

# Keep diodes out of the fanout repair
# The repairs count antenna diodes as loads, and sign-off counts them as capacitance alone. In
# release run R10 six diodes took the partition's reset tree root to 12 loads, and the fanout
# repair split it with two buffers that the repairs could not time (-0.555 ns on reset recovery
# paths). A net over the kit's fanout limit of 8 by its diodes alone is left as it is.
set diode_limited {}
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
        incr diodes
      }
    }
  }
  if {$loads > 8 && $loads - $diodes <= 8} {
    $net setDoNotTouch 1
    lappend diode_limited $net
  }
}
puts "flow: [llength $diode_limited] nets over the fanout limit by their diodes alone kept from the repairs"

# Estimate the nets that the repairs make
# The placement's Steiner estimate at the level's Steiner wire RC, which the global-route stage
# uses on short nets, gives each net that a repair makes or changes parasitics at once. Without it
# such a net has none until the next extraction, and the timer takes wire load models (EST-0027).
# The extraction, read again over the estimate, stands on every net whose pins are as routed; the
# nets whose pins changed above keep the estimate. The estimate is made here, after the edits
# above, because the repairs stop with EST-0104 on nets edited after it.
if {$eco_estimate} {
  if {![info exists steiner_wire_rc($block)]} {
    error "flow: the global-route layer RC has no Steiner wire RC for $block"
  }
  foreach {corner values} $steiner_wire_rc($block) {
    lassign $values resistance capacitance
    set_wire_rc -corner $corner -signal -resistance $resistance -capacitance $capacitance
    set_wire_rc -corner $corner -clock -resistance $resistance -capacitance $capacitance
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out/${eco_input}_$corner.spef
  }
  set estimated 0
  foreach net [$block_db getNets] {
    if {[$net isSpecial] || [dict exists $nets_before [$net getName]] &&
        [dict get $nets_before [$net getName]] eq [net_pins $net]} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net ne ""} {
      est::estimate_parasitic_net $sta_net
      incr estimated
    }
  }
  sta::delays_invalid
  puts "flow: $estimated nets changed since the extraction take the estimate"
  report_timing_summary $out/reports/eco_${eco_round}_repair_start_timing.txt
}

# Repair on the extracted parasitics
repair_design -cap_margin 20 -match_cell_footprint
if {$sizing_only} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -match_cell_footprint \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -match_cell_footprint
}
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint

# Delay the pins that missed hold in two rounds
set hold_delay_cell [lindex [lsort $hold_cells] 0]
set hold_delays 0
foreach name $repeated_hold_pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $hold_delay_cell -net $net -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name hold_delay_${eco_round}_$hold_delays -net_name hold_delay_net_${eco_round}_$hold_delays
  incr hold_delays
}
puts "flow: put $hold_delay_cell ahead of $hold_delays pins that missed hold in two rounds"
set_dont_use [get_lib_cells $hold_cells]

# Repair slew once more
# Hold repair can drive a long net from a weak delay cell. In run T9 one drove the history SRAMs'
# shared address round the stack at 1.4 ns of slew.
repair_design -cap_margin 20 -match_cell_footprint

# Buffer SRAM inputs behind delay cells
# A delay cell has one size, and the one that hold repair puts on an SRAM input can drive other
# loads far off as well. In release run R6 one drove a history SRAM address and a scan path
# round the SRAM stack, and the address pin saw 1.204 ns of slew against its 0.595 ns limit.
if {$eco_sram_input_buffers} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $sram_masters} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] == 1 && [get_property [get_cells -of_objects $drivers] ref_name] in $hold_cells} {
        buffer_sram_input $pin
      }
    }
  }
}
puts "flow: buffered [expr {$sram_input_buffers - $near_limit}] SRAM inputs behind delay cells"
global_connect
foreach net $diode_limited {
  $net setDoNotTouch 0
}

# Legalize the new and resized cells alone
# Every other cell is locked meanwhile, so that legalization moves no flop or clock buffer and
# leaves the clock nets and the untouched data nets on their routes.
set locked {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute every net whose cells changed
# A net is routed again when a cell on it is new, resized or moved, or when its pins changed.
set touched [dict create]
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block_db getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set unrouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "flow: [dict size $touched] nets touched by the ECO, $unrouted unrouted"

# Route the touched nets
# Let the incremental route finish with congestion and leave it to detailed routing, since a round
# that leaves a routing violation stops below. In release run R12 the top's first round stopped here
# with GRT-0232 after 459 hold buffers and 164 SRAM pin buffers.
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/congestion_eco_$eco_round.rpt
detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 \
  -verbose 1

# Repair antennas on the rerouted nets
set rounds 0
while {[check_antennas -report_file $out/reports/eco_antennas.txt] > 0 && $rounds < 3} {
  repair_antennas $antenna_cell -iterations 1 -ratio_margin 30
  global_connect
  check_placement -verbose
  detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 \
    -verbose 1
  incr rounds
}

# Count the violations left
set channel [open $out/reports/eco_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "flow: $violations routing violations left after the ECO"
if {$violations > 0} {
  error "flow: round $eco_round of the ECO left $violations routing violations"
}

write_stage $out/$eco_output.odb
stage_end
