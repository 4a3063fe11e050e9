# ============================================================================
# eco_common.tcl : routed parasitics and route sessions of the ECOs
# ============================================================================

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------
# A SPEF line that OpenSTA does not read leaves its net with a wrong delay
# and no error, so any warning stops the stage.
proc read_routed {name} {
  global out
  foreach corner {slow fast} {
    tee -quiet -variable messages "read_spef -corner $corner $out/$name.spef"
    if {[regexp {(WARNING|ERROR) [A-Z]+-[0-9]+} $messages]} {
      puts $messages
      error "read_routed: $name.spef was not read whole"
    }
  }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The placed database is saved as <stage>_placed and routed to <stage> by
# flow/eco_route_session.tcl, each attempt in a new session. A session that
# stops on DRT-1231 exits with status 3 and is started again, at most
# retries times, because a second route in the stopped session keeps the
# stopped pass's violations. Returns the last attempt's number.
proc route_eco {stage retries} {
  global out root
  file delete $out/reports/${stage}_freed_nets.txt
  write_checkpoint ${stage}_placed
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {exec env ECO_ATTEMPT=$attempt ECO_PLACED=${stage}_placed ECO_ROUTED=$stage \
                   openroad -no_init -no_splash -exit $root/flow/eco_route_session.tcl \
                   >@ stdout 2>@ stderr} message options]} break
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 || $attempt >= $retries} {
      error "eco route: $stage attempt $attempt failed ($message)"
    }
    puts "eco route: $stage attempt $attempt stopped on DRT-1231, starting attempt [expr {$attempt + 1}]"
  }
  return $attempt
}

# Violation count and wire length (um) at the end of one attempt's log
proc route_log_figures {stage attempt} {
  global out
  set handle [open $out/logs/${stage}_detailed_route_$attempt.log]
  set route_log [read $handle]
  close $handle
  set violations [regexp -all -inline {Number of violations = ([0-9]+)} $route_log]
  set lengths    [regexp -all -inline {Total wire length = ([0-9]+) um} $route_log]
  if {![llength $violations] || ![llength $lengths]} {
    error "eco route: no violation count or wire length in the log of $stage"
  }
  return [list [lindex $violations end] [lindex $lengths end]]
}
