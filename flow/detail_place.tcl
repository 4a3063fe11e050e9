# ============================================================================
# detail_place.tcl : electrical and setup repair, legal placement
# ============================================================================
source [file join [pwd] flow load.tcl]

# Setup is repaired at the slow corner alone; hold waits for the tree.
load_checkpoint 4_gplace {slow}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10 -max_utilization $repair_max_util
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $repair_max_util
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set timing_report $out/reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $timing_report
report_tns >> $timing_report
report_wns >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report

write_checkpoint 5_place
write_def $out/5_place.def
report_stage place
