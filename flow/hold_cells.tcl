# ============================================================================
# hold_cells.tcl : table-sized delay cells ahead of hold targets
# ============================================================================
# Each target pin gets delay cells at its own place, chosen from
# eco_delay_cells (the least hold that each cell gained at a partition pin
# at FF) until its shortfall is covered, as long as setup at SS keeps
# 2 x eco_slow_factor times their delay. No timing is read between the
# insertions, so the changed nets are rerouted once, when the caller
# routes again. Needs pin_xy (flow/eco_slew.tcl).
#
#   targets  pin name -> shortfall at FF in ps
#   setup    pin name -> setup slack at SS in ps
#   hold     pin name -> hold slack in ps, for the log
#   prefix   name of the new cells and nets
#
# Returns the number of cells added and the pins left without a cell.
proc hold_cells_for {shortfall} {
  global eco_delay_cells
  set cells {}
  set left $shortfall
  while {$left > 0} {
    set chosen ""
    foreach {master delay} $eco_delay_cells {
      set chosen $master
      if {$delay >= $left} break
    }
    lappend cells $chosen
    set left [expr {$left - [dict get $eco_delay_cells $chosen]}]
  }
  return $cells
}

proc insert_hold_cells {targets setup hold prefix log_file} {
  global eco_delay_cells eco_slow_factor
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set delay_cells [get_lib_cells */HB*xp67_ASAP7*]
  unset_dont_use $delay_cells
  set count 0
  set skipped {}
  set log [open $log_file w]
  puts $log [format "%-24s %9s %9s  %s" pin hold_ps setup_ps cells]
  dict for {pin shortfall} $targets {
    set cells [hold_cells_for $shortfall]
    set added 0
    foreach master $cells {
      set added [expr {$added + [dict get $eco_delay_cells $master]}]
    }
    set slack [dict get $setup $pin]
    if {$slack < 2 * $eco_slow_factor * $added} {
      lappend skipped $pin
      puts $log [format "%-24s %9.1f %9.1f  none, setup too short" $pin [dict get $hold $pin] $slack]
      continue
    }
    foreach master $cells {
      lassign [pin_xy [sta::sta_to_db_pin [get_pins $pin]]] x y
      insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins [get_pins $pin] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      incr count
    }
    puts $log [format "%-24s %9.1f %9.1f  %s" $pin [dict get $hold $pin] $slack $cells]
  }
  close $log
  set_dont_use $delay_cells
  return [list $count $skipped]
}
