# Block abstract

source flow/open.tcl
stage_start abstract
open_database $out/3_place.odb

# Write the outline, pins and blockages
# Every layer the block wires is blocked whole, so the top routes over nothing but TopMetal2.
write_abstract_lef -bloat_occupied_layers $out/$block.lef.tmp
file rename -force $out/$block.lef.tmp $out/$block.lef
puts "flow: wrote $out/$block.lef"
stage_end
