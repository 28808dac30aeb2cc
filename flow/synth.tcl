# Synthesis

yosys -import
package require json

set block $env(BLOCK)
set out $env(OUT_DIR)
source $env(TECH_DIR)/setup.tcl
source blocks/$block/setup.tcl
file mkdir $out/reports

# Read cell and macro views
set liberty_args {}
foreach lib $slow_libs {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read the RTL
if {$env(DESIGN_JSON) ne ""} {
  set design [json::json2dict [exec cat $env(DESIGN_JSON)]]
} else {
  set design [dict create top $block files $env(RTL_FILES)]
}
set slang_args [list --top [dict get $design top] --keep-hierarchy --ignore-assertions \
  --no-implicit-memories]
if {[dict exists $design inc]} {
  foreach folder [dict get $design inc] {
    lappend slang_args -I $folder
  }
}
if {[dict exists $design defines]} {
  foreach define [dict get $design defines] {
    lappend slang_args -D $define
  }
}
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
puts "synth: reading [llength [dict get $design files]] files for [dict get $design top]"
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $block

# Keep duplicated registers
# Mark the flops behind each named wire of the top with keep, because opt_merge would otherwise
# merge register sets that the RTL writes from the same inputs on purpose.
foreach pattern $synth_keep_registers {
  set flops [string trim [tee -q -s result.string select -list $block/w:$pattern %ci1 $block/t:\$*dff* %i]]
  if {$flops eq ""} {
    error "synth: no flops drive $pattern"
  }
  puts "synth: keeping [llength [split $flops \n]] flop cells behind $pattern"
  setattr -set keep 1 $block/w:$pattern %ci1 $block/t:\$*dff* %i
}

# Elaborate and keep the chosen modules
puts "synth: elaborating"
synth -top $block -booth -run :fine
foreach pattern $synth_keep_modules {
  setattr -mod -set keep_hierarchy 1 $pattern
}
synth -top $block -flatten -booth -run coarse:fine

# Map generic logic and flops
# Map carry chains as Kogge-Stone trees
# The plain map gives ripple carry, which the ABC script does not restructure, so a 48-bit negate
# came out 47 gates deep.
puts "synth: mapping to gates and flops"
synth -top $block -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge
opt -fast -purge
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# Map for delay
# Map for delay with buffering and sizing, which gives faster logic on this kit than ABC's speed
# script.
puts "synth: mapping with ABC for $synth_period_ps ps"
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $port_driver"
puts $channel "set_load 6.0"
close $channel
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $synth_period_ps

# Clean up and tie constants
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg t:sg13g2_dfrbpq_1
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
opt_clean -purge

# Drop parameters from hardened blocks, which their abstracts don't take
foreach module $synth_blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Check and report
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args -top $block
tee -q -o $out/reports/synth_stat.json stat -json {*}$liberty_args -top $block

# Count cells with and without buffers
set stat [json::json2dict [exec cat $out/reports/synth_stat.json]]
set modules [dict get $stat modules]
proc count_copies {modules module number copies_name} {
  upvar $copies_name copies
  dict incr copies $module $number
  dict for {type count} [dict get $modules "\\$module" num_cells_by_type] {
    if {[dict exists $modules "\\$type"]} {
      count_copies $modules $type [expr {$number * $count}] copies
    }
  }
}
set copies [dict create]
count_copies $modules $block 1 copies
set totals [dict create cells 0 buffers 0 flops 0 macros 0 cell_area 0.0 buffer_area 0.0 macro_area 0.0]
set summary [open $out/reports/synth_cells.txt w]
puts $summary [format "%-52s %6s %8s %8s %8s %12s" module copies cells buffers flops cell_um2]
dict for {module count} $copies {
  set row [dict create cells 0 buffers 0 flops 0 macros 0 cell_area 0.0 buffer_area 0.0 macro_area 0.0]
  dict for {type number} [dict get $modules "\\$module" num_cells_by_type] {
    if {[dict exists $modules "\\$type"]} {
      continue
    }
    if {$type in $synth_blackboxes} {
      dict incr row macros $number
      continue
    }
    set area [expr {[rtlil::get_attr -mod -string $type area] * $number}]
    if {$type in $sram_masters} {
      dict incr row macros $number
      dict set row macro_area [expr {[dict get $row macro_area] + $area}]
      continue
    }
    dict incr row cells $number
    dict set row cell_area [expr {[dict get $row cell_area] + $area}]
    if {[string match sg13g2_buf_* $type]} {
      dict incr row buffers $number
      dict set row buffer_area [expr {[dict get $row buffer_area] + $area}]
    }
    if {[string match sg13g2_*df* $type]} {
      dict incr row flops $number
    }
  }
  puts $summary [format "%-52s %6d %8d %8d %8d %12.1f" $module $count [dict get $row cells] \
    [dict get $row buffers] [dict get $row flops] [dict get $row cell_area]]
  dict for {key value} $row {
    dict set totals $key [expr {[dict get $totals $key] + $value * $count}]
  }
}
dict with totals {
  puts $summary ""
  puts $summary "cells $cells"
  puts $summary "buffers $buffers"
  puts $summary "cells_without_buffers [expr {$cells - $buffers}]"
  puts $summary "flops $flops"
  puts $summary "macros $macros"
  puts $summary "cell_area_um2 [format %.1f $cell_area]"
  puts $summary "cell_area_without_buffers_um2 [format %.1f [expr {$cell_area - $buffer_area}]]"
  puts $summary "macro_area_um2 [format %.1f $macro_area]"
}
close $summary
puts [exec cat $out/reports/synth_cells.txt]

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
file rename -force $out/1_synth.v.tmp $out/1_synth.v
