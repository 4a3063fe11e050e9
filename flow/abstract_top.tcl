# ============================================================================
# abstract_top.tcl : top abstract and timing model for one corner
# ============================================================================
source [file join [pwd] flow load.tcl]
source [file join [pwd] flow finish_model.tcl]

set process $::env(VIEW_PROCESS)
set corner  [dict get {SS slow FF fast TT typ} $process]
set source  $::env(VIEW_SOURCE)
set views   $::env(VIEWS)
set spef    $source/10_final_$process.spef

foreach file [list $source/10_final.odb $spef] {
  if {![file exists $file]} {
    error "views: $file is missing"
  }
}
file mkdir $views

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# One corner a session, as for the partition, and the SDC without its
# drivers. The parasitics are read ahead of the SDC, so that the port
# delays count from the routed tree's mean arrival.
set ::timing_model_view 1
set ::clock_tree_built  1

read_db $source/10_final.odb
read_libraries [list $corner]
set_parasitic_layers
read_spef $spef
read_constraints func
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# No source latency, which the SoC gives
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$process -cell_name $design $views/${design}_$process.lib
finish_model $views/${design}_$process.lib $corner

if {$process eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
