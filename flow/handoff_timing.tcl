# ============================================================================
# handoff_timing.tcl : one hand-off SDC timed alone on the hand-off views
# ============================================================================
set design  $::env(DESIGN)
set kit     $::env(KIT)
set views   $::env(VIEWS)
set mode    $::env(SDC_MODE)
set process $::env(VIEW_PROCESS)
set row     $::env(ROW)

proc stop {reason} {
  global design mode process
  puts "handoff_timing $design $mode $process: $reason FAIL"
  exit 1
}

# Any warning or error of one command stops the session, but those that
# match allowed
proc quiet {command {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result]
  set messages [sta::redirect_string_end]
  if {$failed} { stop "$command: $result" }
  set kept [lsearch -all -inline -regexp [split $messages "\n"] {^(Warning|Error)}]
  if {$allowed ne ""} {
    set kept [lsearch -all -inline -not -regexp $kept $allowed]
  }
  if {[llength $kept]} {
    puts [join $kept "\n"]
    stop "$command left warnings"
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The SRAMs ship one typical view, which the flow reads at every corner.
set libs {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [glob -nocomplain $kit/lib/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib]
    if {[llength $found] != 1} { stop "$kit/lib has no single $group $vt $process Liberty" }
    lappend libs {*}$found
  }
}
foreach macro $::env(MACRO_LIBS) {
  lappend libs [string map [list %PROCESS% $process] $macro]
}
set netlist $views/$design.v
set spef    $views/${design}_$process.spef
set sdc     $views/$design.${mode}_$process.sdc
foreach file [concat $libs [list $netlist $spef $sdc]] {
  if {![file exists $file]} { stop "$file is missing" }
}

# In shift the clock gates are read without their arc condition, as
# sign-off reads them and as the integration notes ask of an integrator
# (flow/gate_liberty.tcl); with the kit's files as shipped no rising edge
# passes a gate there.
source [file join [file dirname [info script]] gate_liberty.tcl]
if {$mode eq "shift"} {
  set copies [file join [file dirname $row] unconditioned_$process]
  file mkdir $copies
  set dropped 0
  set kept {}
  foreach lib $libs {
    if {[string match *_SEQ_* [file tail $lib]]} {
      lassign [unconditioned_copy $lib $copies] lib count
      incr dropped $count
    }
    lappend kept $lib
  }
  set libs $kept
  if {$dropped == 0} { stop "no clock gate condition found in the sequential Liberty files" }
}

# The kit's full and half adders time one output from the other, an arc
# that OpenSTA drops with a warning each time it reads them.
foreach lib $libs {
  quiet [list read_liberty $lib] {^Warning 1212: .* timing group from output port\.$}
}
quiet [list read_verilog $netlist]
# Taps and decaps have no Liberty and link as empty black boxes.
quiet [list link_design $design] {module (TAPCELL|DECAP)\w*_ASAP7_75t_\w+ not found}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
quiet [list read_spef $spef]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ (partially )?unannotated drivers} $annotation] != 2} {
  puts $annotation
  stop "report_parasitic_annotation gave no count"
}

# A port that drives nothing, such as the partition's test_mode, has no
# wire to annotate.
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)} $line -> name]} continue
  set pin [sta::find_pin $name]
  set loaded [expr {$pin eq "NULL"}]
  if {!$loaded} {
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} { set loaded 1 }
    }
    $pins finish
  }
  if {$loaded} { lappend bare $name }
}
if {[llength $bare]} {
  puts $annotation
  stop "no parasitics on [llength $bare] driven nets, the first at [lindex $bare 0]"
}

# ----------------------------------------------------------------------------
# Constraints and slack
# ----------------------------------------------------------------------------
quiet [list read_sdc $sdc]

report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance} -digits 1

set slack {}
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-6} { stop "no $side path is timed" }
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  lappend slack [sta::time_sta_ui $worst] [get_full_name [get_property $path endpoint]]
}

# Register clock pins that no rising clock edge reaches
set unclocked 0
set registers [all_registers -clock_pins]
foreach pin $registers {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  if {![$paths has_next]} { incr unclocked }
  $paths finish
}

set handle [open $row w]
puts $handle [format "%-6s %-6s %9.1f  %-52s %9.1f  %-52s %5d of %d" $mode $process {*}$slack $unclocked [llength $registers]]
close $handle
puts [format "handoff_timing %s %s %s: setup %+.1f ps at %s, hold %+.1f ps at %s, %d of %d clock pins unclocked" \
  $design $mode $process {*}$slack $unclocked [llength $registers]]
