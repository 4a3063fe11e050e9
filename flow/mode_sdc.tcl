# ============================================================================
# mode_sdc.tcl : self-contained SDC of one mode from the final database
# ============================================================================
source [file join [pwd] flow load.tcl]

set mode   $::env(SDC_MODE)
set source $::env(VIEW_SOURCE)
set views  $::env(VIEWS)

foreach file [list $source/10_final.odb $source/10_final_SS.spef $source/10_final_FF.spef] {
  if {![file exists $file]} {
    error "sdc: $file is missing"
  }
}
file mkdir $views

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
set ::clock_tree_built 1

read_db $source/10_final.odb
read_libraries {slow fast}
set_parasitic_layers
read_spef -corner slow $source/10_final_SS.spef
read_spef -corner fast $source/10_final_FF.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The project's SDC places each port delay against the register nearest the
# clock's mean arrival at both corners. Written back out, that becomes a
# plain -reference_pin on the named register, and the SDC needs no helper.
read_constraints $mode
write_sdc -no_timestamp -digits 3 $views/$design.$mode.sdc

foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "sdc: %s, registers' mean clock arrival %.1f ps at slow and %.1f ps at fast" \
    $name [mean_clock_arrival $name slow] [mean_clock_arrival $name fast]]
}

set handle [open $views/$design.$mode.sdc r]
set text [read $handle]
close $handle
if {![regexp -- {-reference_pin} $text]} {
  error "sdc: $design.$mode.sdc has no port delay against a register"
}
