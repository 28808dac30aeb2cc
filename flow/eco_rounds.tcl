# Routed ECO rounds

# Name each round's databases
# Round 1 starts from the routed layout, and each later round from the one before. A round whose
# extracted input meets timing writes that input as the stage's result, and repairs nothing.
proc eco_round_input {round} {
  if {$round == 1} {
    return 5_route
  }
  return 5_2_eco_[expr {$round - 1}]
}

# Read the worst slack of each check from the extraction
# Setup and recovery are read at both corners on the longest paths, hold and removal on the
# shortest. Recovery and removal are the paths that end on a register's asynchronous pin. A
# check with no path at all stops the stage, since both levels have registers with resets.
set async_pins {RESET_B SET_B}
proc extracted_figures {} {
  set figures [dict create]
  foreach corner {slow fast} {
    foreach {delay data async} {max setup recovery min hold removal} {
      dict set figures ${data}_$corner ""
      dict set figures ${async}_$corner ""
      foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
          -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        set kind [expr {[get_property $pin lib_pin_name] in $::async_pins ? $async : $data}]
        set slack [format %.4f [get_property $path_end slack]]
        set worst [dict get $figures ${kind}_$corner]
        if {$worst eq "" || $slack < $worst} {
          dict set figures ${kind}_$corner $slack
        }
      }
    }
  }
  dict for {name value} $figures {
    if {$value eq ""} {
      error "flow: no $name path in the extracted layout"
    }
  }

  # Read the worst slew and capacitance slack
  # They are read against the Liberty and SDC limits alone, as sign-off reads them. In trial V3 the
  # top's one round met timing and left a history SRAM output at 64.32 fF against its 64 fF limit.
  # Fanout is left out, because a route changes no fanout, and the diodes that antenna repair adds
  # count as capacitance at sign-off.
  foreach check {slew capacitance} {
    dict set figures ${check}_slack [lindex [worst_limit_pin $check] 1]
  }
  return $figures
}

# Find the pin with the least slack to its slew or capacitance limit
# report_check_types lists no violators here, though its worst pin is one (a history SRAM output at
# 64.3 fF against 64 fF in trial V3), so the worst pin alone is read.
proc worst_limit_pin {check} {
  tee -variable report [list report_check_types -max_$check -digits 4]
  if {![regexp -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((VIOLATED|MET)\)$} $report \
      line pin slack]} {
    error "flow: no $check limit found in report_check_types"
  }
  return [list $pin $slack]
}

# List the pins that miss an electrical limit, worst first
proc limit_violators {check} {
  tee -variable report [list report_check_types -max_$check -violators -digits 4]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $report] {
    lappend pins $pin
  }
  return $pins
}

# Say whether every check is met
proc figures_met {figures} {
  dict for {name value} $figures {
    if {$value < 0} {
      return 0
    }
  }
  return 1
}
