# ============================================================================
# abstract.tcl : partition abstract and timing model for one corner
# ============================================================================
source [file join [pwd] flow load.tcl]

# One corner a session, so that no view takes another corner's delays. The
# model is written without the port drivers, which it would otherwise count
# into every arc.
set process $::env(VIEW_PROCESS)
set corner  [dict get {SS slow FF fast TT typ} $process]
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "5_place"}]
set ::timing_model_view 1

read_db $out/$source.odb
read_libraries [list $corner]
read_constraints func
set_parasitic_layers
estimate_parasitics -placement

# The model carries no source latency; the top gives its own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$process -cell_name $design $out/${design}_$process.lib

if {$process eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
