# ============================================================================
# eco_route_session.tcl : detailed route of an ECO round, in a session of its own
# ============================================================================
# The session reads ECO_PLACED, routes it, and writes ECO_ROUTED (checkpoint
# and DEF). The router can stop on DRT-1231 (a pin without an access
# point) at a net that the ECO did not touch, as R25's top did twice. The
# nets of the named pins then lose their wiring, ECO_PLACED is saved again
# and the session exits with status 3, so that the calling stage
# (route_eco, flow/eco_common.tcl) starts the route again in a new
# session; a second route in the stopped session writes the stopped
# pass's shapes back.
source [file join [pwd] flow load.tcl]
source [file join [pwd] flow post_cts.tcl]

set attempt $::env(ECO_ATTEMPT)
set placed  $::env(ECO_PLACED)
set routed  $::env(ECO_ROUTED)
load_clocked_checkpoint $placed
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set block [ord::get_db_block]

set route_file $out/logs/${routed}_detailed_route_$attempt.log
set drc_file   $out/reports/${routed}_drc.rpt
if {[catch {tee -file $route_file "detailed_route -output_drc $drc_file -save_guide_updates -verbose 1"} message]} {
  set handle [open $route_file]
  set text [read $handle]
  close $handle
  if {![string match *DRT-1231* $text]} {
    error $message
  }
  set freed {}
  foreach {match inst_name pin_name} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco route: DRT-1231 names $inst_name, which is not in the database"
    }
    set net [[$inst findITerm $pin_name] getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "eco route: DRT-1231 on $inst_name/$pin_name, whose net [$net getName] is already being rerouted"
    }
    odb::dbWire_destroy $wire
    lappend freed [$net getName]
  }
  if {![llength $freed]} {
    error "eco route: DRT-1231 without a pin name in $route_file"
  }
  set handle [open $out/reports/${routed}_freed_nets.txt a]
  puts $handle [join $freed "\n"]
  close $handle
  write_checkpoint $placed
  puts "eco route: DRT-1231, the wiring of $freed is removed for the next attempt"
  exit 3
}
write_checkpoint $routed
write_def $out/$routed.def
