# ============================================================================
# eco_route.tcl : detailed route, extraction and reports of the ECO
# ============================================================================
source [file join [pwd] flow load.tcl]
source [file join [pwd] flow post_cts.tcl]
source [file join [pwd] flow eco_pass.tcl]

set stage_start $::env(ECO_START)
set attempt     $::env(ECO_ATTEMPT)
set figures     $::env(ECO_FIGURES)

lassign [eco_names] eco_from eco_to eco_name
load_clocked_checkpoint ${eco_to}_placed
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router can stop on a pin without an access point (DRT-1231) of a net
# that the ECO did not touch. The pins are read from its log, since the
# error itself carries only the message number. Their nets lose their
# wiring and the database is saved for the next attempt, which runs in a
# new session (exit status 3).
set route_file $out/logs/${eco_name}_detailed_route_$attempt.log
if {[catch {tee -file $route_file "detailed_route -output_drc $out/reports/${eco_name}_drc.rpt -save_guide_updates -verbose 1"} message]} {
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
  set handle [open $out/reports/${eco_name}_freed_nets.txt a]
  puts $handle [join $freed "\n"]
  close $handle
  write_checkpoint ${eco_to}_placed
  puts "eco: DRT-1231, the wiring of $freed is removed for the next attempt"
  exit 3
}

set handle [open $route_file]
set route_log [read $handle]
close $handle
set violations [regexp -all -inline {Number of violations = ([0-9]+)} $route_log]
set lengths    [regexp -all -inline {Total wire length = ([0-9]+) um} $route_log]
if {![llength $violations] || ![llength $lengths]} {
  error "eco route: no violation count or wire length in its log"
}
set drc_count   [lindex $violations end]
set wire_length [lindex $lengths end]

write_checkpoint $eco_to
write_def $out/$eco_to.def

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/$eco_to.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/$eco_to.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report $out/reports/${eco_name}_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

set freed 0
if {[file exists $out/reports/${eco_name}_freed_nets.txt]} {
  set handle [open $out/reports/${eco_name}_freed_nets.txt]
  set freed [llength [split [string trim [read $handle]] "\n"]]
  close $handle
}
dict incr figures rerouted $freed
puts "eco: extracted setup ss [corner_slack slow max] ps, hold ff [corner_slack fast min] ps, hold ss [corner_slack slow min] ps"
report_stage $eco_name
report_clock_stage $eco_name [concat [list drc $drc_count wire_um $wire_length attempts [expr {$attempt + 1}]] $figures]
if {$drc_count > 0} {
  error "eco route: $drc_count violations remain, see reports/${eco_name}_drc.rpt"
}
