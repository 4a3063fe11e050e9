# ============================================================================
# ir_map.tcl : top supply grid netlists for the voltage map
# ============================================================================
# The verdict of ir_top.tcl goes to the log unchanged. The netlists are
# wanted most when it fails, so the run goes on past it.
if {[catch {source [file join [pwd] flow ir_top.tcl]} verdict]} {
  puts "ir_map: $verdict"
}

# ----------------------------------------------------------------------------
# Block outlines and loads
# ----------------------------------------------------------------------------
set blocks [open $out/reports/ir_blocks.txt w]
puts $blocks "supply $supply_volts"
puts $blocks "limit $ir_drop_limit"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $blocks [format "%s %.3f %.3f %.3f %.3f %.1f" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $partition_power_mw]
}
close $blocks

# ----------------------------------------------------------------------------
# Grid netlists
# ----------------------------------------------------------------------------
# write_pg_spice stops with map::at once the resistors are out, before the
# sinks and sources, so ir_map.py adds the bump sources and the block loads
# itself. Only a file without its resistors stops the run.
foreach net_name {VDD VSS} {
  set netlist $out/reports/ir_grid_$net_name.sp
  catch {write_pg_spice -net $net_name -corner typ $netlist}
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  if {![string match "*\n* Sinks*" $text]} {
    error "ir_map: $netlist holds no complete resistor network"
  }
}
