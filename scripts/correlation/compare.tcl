# Correlation comparison

lassign $argv out period endpoints block routed estimated extraction
set slack_limit [expr {0.04 * $period}]
set cap_limit 0.10

proc read_side {file} {
  set channel [open $file r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![regexp {^wire_cap_pf ([0-9.]+) nets ([0-9]+)$} [lindex $lines 0] -> cap nets]} {
    puts "correlation: unread first line in $file"
    exit 1
  }
  set slacks [dict create]
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      puts "correlation: unread line in $file: $line"
      exit 1
    }
    dict set slacks {*}$line
  }
  return [list $cap $nets $slacks]
}

lassign [read_side $out/extract.txt] extract_cap extract_nets extract_slacks
lassign [read_side $out/estimate.txt] estimate_cap estimate_nets estimate_slacks
if {[dict size $extract_slacks] != $endpoints} {
  puts "correlation: [dict size $extract_slacks] endpoints extracted, $endpoints expected"
  exit 1
}

# Compare the endpoints
set outside 0
set worst_difference 0.0
set worst_endpoint ""
dict for {name slack} $extract_slacks {
  if {![dict exists $estimate_slacks $name]} {
    puts "correlation: $name has no estimated slack"
    exit 1
  }
  set difference [expr {[dict get $estimate_slacks $name] - $slack}]
  if {abs($difference) > $slack_limit} {
    incr outside
  }
  if {abs($difference) > abs($worst_difference)} {
    set worst_difference $difference
    set worst_endpoint $name
  }
}
set cap_difference [expr {($estimate_cap - $extract_cap) / $extract_cap}]

# Report
puts "Correlation of $block, slow corner, functional mode"
puts ""
puts "Extracted: $routed with $extraction"
puts "Estimated: $estimated with the layer RC of the technology set-up"
puts ""
puts [format "%-34s %12s %12s %10s" "" extracted estimated limit]
puts [format "%-34s %12.3f %12.3f %10s" "worst setup slack (ns)" [lindex [dict values $extract_slacks] 0] \
  [tcl::mathfunc::min {*}[dict values $estimate_slacks]] ""]
puts [format "%-34s %12s %12s %10.3f" "largest slack difference (ns)" "" [format %+.3f $worst_difference] $slack_limit]
puts [format "%-34s %12s %12s %10s" "endpoints outside the limit" "" "$outside of $endpoints" 0]
puts [format "%-34s %12.3f %12.3f %10s" "total wire capacitance (pF)" $extract_cap $estimate_cap ""]
puts [format "%-34s %12s %12s %9.0f%%" "wire capacitance difference" "" [format %+.1f%% [expr {100 * $cap_difference}]] \
  [expr {100 * $cap_limit}]]
puts [format "%-34s %12d %12d %10s" "nets" $extract_nets $estimate_nets ""]
puts ""
puts "The largest difference is at $worst_endpoint."
if {$outside || abs($cap_difference) > $cap_limit} {
  exit 1
}
