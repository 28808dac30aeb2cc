# Parasitic extraction

# Extract the routed layout and read it back at each corner
# The platform's rules are nominal. The slow and fast files scale capacitance by 1.12 and 0.88,
# the spread of the kit's other rule sets. The timer sees extracted values only once they are read
# back from the files.
proc extract_corners {prefix} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef ${prefix}_typ.spef
  set channel [open ${prefix}_typ.spef r]
  set spef [read $channel]
  close $channel
  if {![regexp {\*C_UNIT 1 PF} $spef]} {
    error "flow: ${prefix}_typ.spef does not give capacitance in PF"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open ${prefix}_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
