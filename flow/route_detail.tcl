# ============================================================================
# route_detail.tcl : detailed route, extraction and routed timing
# ============================================================================
source [file join [pwd] flow load.tcl]
source [file join [pwd] flow post_cts.tcl]

load_clocked_checkpoint 7_groute

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
tee -variable route_log "detailed_route -output_drc $out/reports/droute_drc.rpt \
  -save_guide_updates -verbose 1"

set violations [regexp -all -inline {Number of violations = ([0-9]+)} $route_log]
set lengths    [regexp -all -inline {Total wire length = ([0-9]+) um} $route_log]
if {![llength $violations] || ![llength $lengths]} {
  error "detailed route: no violation count or wire length in its log"
}
set drc_count   [lindex $violations end]
set wire_length [lindex $lengths end]

write_checkpoint 8_droute
write_def $out/8_droute.def

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, used at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/8_droute.spef
read_spef -corner slow $out/8_droute.spef
read_spef -corner fast $out/8_droute.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set timing_report $out/reports/droute_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $timing_report
report_clock_latency -digits 1 >> $timing_report
report_clock_skew -setup -digits 1 >> $timing_report
report_clock_skew -hold -digits 1 >> $timing_report
report_tns >> $timing_report
report_wns >> $timing_report
report_worst_slack -min >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report

report_stage droute
report_clock_stage droute [list drc $drc_count wire_um $wire_length]
if {$drc_count > 0} {
  error "detailed route: $drc_count violations remain, see reports/droute_drc.rpt"
}
