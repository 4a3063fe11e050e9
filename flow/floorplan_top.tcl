# ============================================================================
# floorplan_top.tcl : top outline, partitions, spine and south pins
# ============================================================================
source [file join [pwd] flow load.tcl]

read_lefs
read_libraries {slow fast}
read_verilog $out/1_synth.v
link_design $design
apply_dont_use
read_constraints func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core starts two rows up and ends a row below the north edge, so that
# no rail is cut by the die edge. The partitions stand flush with the west
# and east edges.
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_top]
source $kit/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 8} {
  error "floorplan: [llength $partitions] partitions, expected 8"
}

# Two columns of four, the spine between them, the south strip below
set row_pitch [expr {$partition_height + $row_channel}]
set east_x    [expr {$partition_width + $spine_width}]
foreach name $partitions {
  set orientation [dict get $block_orientations $name]
  regexp {([0-9]+)$} $name -> receiver
  set row [expr {$receiver % 4}]
  set x   [expr {$orientation eq "R0" ? 0.0 : $east_x}]
  set y   [expr {$south_strip + $row * $row_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

check_macros

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Cells out in a row channel reach the spine and the south strip only over
# the partitions, where M7 is the one free layer, and global routing
# overflowed there. The channels are blocked beyond channel_reach of the
# spine.
for {set row 0} {$row < 3} {incr row} {
  set bottom [expr {int(($south_strip + $row * $row_pitch + $partition_height) * $dbu)}]
  set top    [expr {int(($south_strip + ($row + 1) * $row_pitch) * $dbu)}]
  odb::dbBlockage_create $block 0 $bottom [expr {int(($partition_width - $channel_reach) * $dbu)}] $top
  odb::dbBlockage_create $block [expr {int(($east_x + $channel_reach) * $dbu)}] $bottom [expr {int($die_width * $dbu)}] $top
}

# Taps under a blockage fail the placement check and serve no cell
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
        [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbInst_destroy $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# All ports on the south edge, west to east in the interface's frozen order,
# each bus LSB first, centred on the foot of the spine. Layers alternate
# between M5 and M7 tracks.
set pin_order {}
for {set receiver 0} {$receiver < 8} {incr receiver} {
  lappend pin_order rx${receiver}_i rx${receiver}_q rx${receiver}_valid
}
lappend pin_order frame_sync
lappend pin_order hclk hresetn hsel haddr htrans hwrite hsize hburst hprot \
  hmastlock hwdata hready hreadyout hrdata hresp
lappend pin_order m_axis_tdata m_axis_tvalid m_axis_tready m_axis_tlast
lappend pin_order clk rst_n scan_en test_mode scan_in scan_out

proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

set bterm_names {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend bterm_names [$bterm getName]
}
set ordered {}
foreach port $pin_order {
  set bits {}
  foreach name $bterm_names {
    if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
      lappend bits [list [bit_index $name] $name]
    }
  }
  if {![llength $bits]} {
    error "floorplan: port $port not found"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
}
if {[llength $ordered] != [llength $bterm_names]} {
  set missing {}
  foreach name $bterm_names {
    if {$name ni $ordered} { lappend missing $name }
  }
  error "floorplan: ports without a place: $missing"
}

set track_offset(M5) 0.012
set track_pitch(M5)  0.048
set track_offset(M7) 0.016
set track_pitch(M7)  0.064

# Pins are 0.432 um long. The south strip's VSS straps on M5 start at
# 0.517 um, on their via stacks to the lowest rail, and a 0.48 um pin under
# the edge of one ends 37 nm short of it, inside the layout check's 40 nm
# end gap (M5.S.2).
set pin_length   0.432
set spine_centre [expr {$partition_width + $spine_width / 2.0}]
set first_x      [expr {$spine_centre - ([llength $ordered] - 1) * $pin_pitch / 2.0}]
set index 0
foreach name $ordered {
  set layer [lindex $pin_layers [expr {$index % 2}]]
  set x [expr {$first_x + $index * $pin_pitch}]
  set x [expr {$track_offset($layer) + round(($x - $track_offset($layer)) / $track_pitch($layer)) * $track_pitch($layer)}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list 0.064 $pin_length] -force_to_die_boundary -placed_status
  incr index
}

# Scan flops
source $root/flow/scan_swap.tcl

# Port buffers: every port that switches meets one buffer, so that its load
# and drive are the buffer's and not the logic's behind it. They come out
# on the pins, below the rows, and are left to the global placer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $port_buffer && [$inst isPlaced]} {
    $inst setPlacementStatus NONE
  }
}

check_constraints

write_checkpoint 2_floorplan
report_stage floorplan
