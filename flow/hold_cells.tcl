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

# ----------------------------------------------------------------------------
# Setup misses behind delay cells
# ----------------------------------------------------------------------------
# On each endpoint that misses setup at SS, the delay cells of its worst
# path are made one size smaller at a time, largest first, while every
# endpoint that the cell drives keeps its hold at FF and SS at the margin
# that margin_of gives for it, or at its figure before where that is lower.
# A step that breaks this is undone. A smaller cell fits in the larger one's
# place. Needs endpoint_slack and vt_swap::items (flow/vt_swap.tcl).
#
#   margin_of  a command that returns the hold margin of an endpoint pin
#
# Returns the number of cells made smaller.
set hold_cell_sizes {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc loads_hold {loads} {
  set worst {}
  foreach load $loads {
    set fast [catch {endpoint_slack $load min fast} slack_fast]
    set slow [catch {endpoint_slack $load min slow} slack_slow]
    if {$fast || $slow} continue
    lappend worst [list $load [expr {min($slack_fast, $slack_slow)}]]
  }
  return $worst
}

proc relax_hold_cells {margin_of log_file} {
  global hold_cell_sizes
  set delay_cells [get_lib_cells */HB*xp67_ASAP7*]
  unset_dont_use $delay_cells
  set relaxed 0
  set log [open $log_file w]
  puts $log [format "%-32s %-24s %-24s %9s %9s" cell before after setup_ps hold_ps]
  foreach {endpoint insts} [vt_swap::items max slow 0.0] {
    set name [get_full_name $endpoint]
    set cells {}
    foreach inst $insts {
      set index [lsearch -exact $hold_cell_sizes [vt_swap::master_of $inst]]
      if {$index > 0} {
        lappend cells [list $index $inst]
      }
    }
    puts $log "endpoint $name setup [format %.1f [endpoint_slack $endpoint max slow]] ps, [llength $cells] delay cells on its path"
    foreach item [lsort -integer -decreasing -index 0 $cells] {
      lassign $item index inst
      if {[endpoint_slack $endpoint max slow] >= 0} break
      set output [get_pins -of_objects $inst -filter "direction == output"]
      set loads  [get_fanout -from $output -endpoints_only -flat]
      set floors {}
      foreach pair [loads_hold $loads] {
        lassign $pair load hold
        lappend floors $load [expr {min($hold, [{*}$margin_of $load])}]
      }
      while {$index > 0} {
        set before [lindex $hold_cell_sizes $index]
        set after  [lindex $hold_cell_sizes [expr {$index - 1}]]
        replace_cell $inst [lindex [get_lib_cells */$after] 0]
        set short 0
        set worst 1e9
        foreach pair [loads_hold $loads] {
          lassign $pair load hold
          set worst [expr {min($worst, $hold)}]
          if {[dict exists $floors $load] && $hold < [dict get $floors $load]} { set short 1 }
        }
        if {$short} {
          replace_cell $inst [lindex [get_lib_cells */$before] 0]
          break
        }
        incr relaxed
        incr index -1
        puts $log [format "%-32s %-24s %-24s %9.1f %9.1f" [get_full_name $inst] $before $after \
          [endpoint_slack $endpoint max slow] $worst]
        if {[endpoint_slack $endpoint max slow] >= 0} break
      }
    }
  }
  close $log
  set_dont_use $delay_cells
  return $relaxed
}
