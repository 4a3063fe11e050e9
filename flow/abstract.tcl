# ============================================================================
# abstract.tcl : partition abstract and timing model for one corner
# ============================================================================
source [file join [pwd] flow load.tcl]
source [file join [pwd] flow finish_model.tcl]

# One corner a session, so that no view takes another corner's delays. The
# model is written without the port drivers, which it would otherwise count
# into every arc.
set process $::env(VIEW_PROCESS)
set corner  [dict get {SS slow FF fast TT typ} $process]
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "10_final"}]
set spef   $out/${source}_$process.spef
set ::timing_model_view 1

# A routed source is timed with its built tree and its own extracted
# parasitics; an earlier one with ideal clocks and placement estimates.
set routed [file exists $spef]
set ::clock_tree_built $routed

read_db $out/$source.odb
read_libraries [list $corner]
read_constraints func
set_parasitic_layers
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The model carries no source latency; the top gives its own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$process -cell_name $design $out/${design}_$process.lib

# The top's tree meets the registers' mean clock arrival, for which the
# model has no attribute, so the model's header states it
if {$routed} {
  set model $out/${design}_$process.lib
  set handle [open $model]
  set text [read $handle]
  close $handle
  set lines {}
  foreach clock [all_clocks] {
    lappend lines [format "/* mean register clock arrival of %s: %.1f ps */" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
  if {![regsub {\n} $text "\n[join $lines "\n"]\n" text]} {
    error "abstract: $model has no line break"
  }
  set handle [open $model w]
  puts -nonewline $handle $text
  close $handle
}
finish_model $out/${design}_$process.lib $corner

if {$process eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
