# ============================================================================
# mode_sdc.tcl : self-contained SDC of one mode at one corner from the final database
# ============================================================================
# One session for each mode and corner, with that corner alone loaded, so
# that each port delay counts from the register nearest the clock's mean
# arrival at that corner, as sign-off chooses it in its session of that
# corner. R30's single SDC of each mode kept the register chosen at SS and
# FF together for all three corners, 1.2 ps later than the mean at SS, and
# R35's 10.4 ps later, where the hand-off SDC read -0.8 ps of setup at SS
# against the flow's +11.9 ps.
source [file join [pwd] flow load.tcl]

set mode    $::env(SDC_MODE)
set process $::env(VIEW_PROCESS)
set corner  [dict get {SS slow FF fast TT typ} $process]
set source  $::env(VIEW_SOURCE)
set views   $::env(VIEWS)
set sdc     $views/$design.${mode}_$process.sdc

foreach file [list $source/10_final.odb $source/10_final_$process.spef] {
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

# The kit's clock gates (ICGx*) time their gated clock's rising edge only
# under the condition "(ENA) + (!ENA * SE)" beside an unconditional arc;
# with scan_en held at 1 in shift, OpenSTA keeps the conditional arc alone
# and no rising edge passes a gate. The mean arrival and its register would
# then come from the ungated registers alone: R38's shift SDC at FF so read
# -0.2 ps of hold at m_axis_tdata[78], where sign-off, which reads the
# gates without that condition, read +2.0 ps. In shift the session
# therefore reads run-time copies of the sequential Liberty files whose
# clock gate arcs carry no condition, as sign-off does
# (flow/gate_liberty.tcl); the written SDC is the same text either way but
# for the reference pins.
source [file join [pwd] flow gate_liberty.tcl]
define_corners $corner
set dropped 0
foreach lib [corner_libs $corner] {
  if {$mode eq "shift" && [string match *_SEQ_* [file tail $lib]]} {
    file mkdir $out/unconditioned_$process
    lassign [unconditioned_copy $lib $out/unconditioned_$process] lib count
    incr dropped $count
  }
  read_liberty -corner $corner $lib
}
if {$mode eq "shift"} {
  if {$dropped == 0} {
    error "sdc: no clock gate condition found in the sequential Liberty files"
  }
  puts "sdc: $dropped clock gate conditions left out of the run-time Liberty copies"
}
set_parasitic_layers
read_spef -corner $corner $source/10_final_$process.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The project's SDC places each port delay against the register nearest the
# clock's mean arrival at the loaded corner. Written back out, that becomes
# a plain -reference_pin on the named register, and the SDC needs no helper.
read_constraints $mode
write_sdc -no_timestamp -digits 3 $sdc

foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "sdc: %s, registers' mean clock arrival %.1f ps at %s" $name [mean_clock_arrival $name] $corner]
}

set handle [open $sdc r]
set text [read $handle]
close $handle
if {![regexp -- {-reference_pin} $text]} {
  error "sdc: [file tail $sdc] has no port delay against a register"
}
