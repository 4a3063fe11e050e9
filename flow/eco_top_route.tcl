# ============================================================================
# eco_top_route.tcl : detailed route of the top's ECO, in a session of its own
# ============================================================================
# R25's ECO route stopped on DRT-1231 at u_out_fifo.g_entry[13].word[83]_reg/D
# twice, a pin of a net that the ECO had not touched. As in the partition's
# ECO (flow/eco_route.tcl), the nets of the named pins lose their wiring,
# the database is saved and the session exits with status 3, and
# flow/eco_top.tcl starts the route again in a new session, since a second
# route in the stopped session writes the stopped pass's shapes back.
source [file join [pwd] flow load.tcl]
source [file join [pwd] flow post_cts.tcl]

set attempt $::env(ECO_ATTEMPT)
load_clocked_checkpoint 9_eco_placed
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set block [ord::get_db_block]

set route_file $out/logs/eco_detailed_route_$attempt.log
if {[catch {tee -file $route_file "detailed_route -output_drc $out/reports/eco_drc.rpt -save_guide_updates -verbose 1"} message]} {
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
  set handle [open $out/reports/eco_freed_nets.txt a]
  puts $handle [join $freed "\n"]
  close $handle
  write_checkpoint 9_eco_placed
  puts "eco_top: DRT-1231, the wiring of $freed is removed for the next attempt"
  exit 3
}
write_checkpoint 9_eco
write_def $out/9_eco.def
