# TopMetal2 shapes of a database

read_db $env(DATABASE)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set channel [open $env(BOXES) w]
puts $channel "units [$block getDbUnitsPerMicron]"
set count 0

# Write the supply wires
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
        puts $channel "[$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
        incr count
      }
    }
  }
}

# Write the block pins and obstructions
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        puts $channel "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr count
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    puts $channel "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr count
  }
}
close $channel
puts "tm2_spacing: $count TopMetal2 shapes in $env(DATABASE)"
