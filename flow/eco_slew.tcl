# ============================================================================
# eco_slew.tcl : buffers for nets over the slew limit, routed
# ============================================================================

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Nets of the pins over the slew limit
proc slew_nets {} {
  tee -quiet -variable text "report_check_types -max_slew -violators"
  set nets {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if {$net ni $nets} { lappend nets $net }
  }
  return $nets
}

# Each net gets a buffer halfway between its driver and the centroid of its
# far half of loads, which the buffer then drives. A long wire's far end is
# where its slew is lost, and resizing the driver on a routed net helped
# neither level.
proc split_slew_nets {nets master_name prefix report} {
  set units  [[ord::get_db_block] getDbUnitsPerMicron]
  set master [lindex [get_lib_cells */$master_name] 0]
  set count  0
  set log    [open $report w]
  foreach net $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
      if {[$iterm isInputSignal]}  { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} {
      error "slew: [$net getName] has no cell driver or no load to buffer"
    }
    lassign [pin_xy $driver] driver_x driver_y
    set reach 0
    foreach load $loads {
      lassign [pin_xy $load] x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [pin_xy $load] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) < $reach / 2} continue
      lappend far [sta_pin $load]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $units}]
    set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $units}]
    insert_buffer -buffer_cell $master -load_pins $far -location [list $x $y] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    puts $log [format "%-40s %8.1f um  %d of %d loads  %s_%d at %.1f %.1f" \
      [$net getName] [expr {$reach / double($units)}] [llength $far] [llength $loads] $prefix $count $x $y]
    incr count
  }
  close $log
  return $count
}
