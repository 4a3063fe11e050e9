# ============================================================================
# floorplan.tcl : receiver partition outline, macros, pins and rows
# ============================================================================
source [file join [pwd] flow load.tcl]

read_lefs
read_libraries {slow fast}
read_verilog $out/1_synth.v
link_design $design
apply_dont_use
read_constraints func

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core starts 2.16 um up and spans 380 rows, so that the SRAM pins of
# both macro rows, flush with the core edges, fall on M4 tracks.
lassign $core_margins margin_bottom margin_top margin_left margin_right
set core_llx $margin_left
set core_lly $margin_bottom
set core_urx [expr {$die_width - $margin_right}]
set core_ury [expr {$die_height - $margin_top}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $kit/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc select_names {names pattern count role} {
  set chosen [lsearch -all -inline -glob $names $pattern]
  if {[llength $chosen] != $count} {
    error "floorplan: $role macros ($pattern) number [llength $chosen], expected $count"
  }
  return $chosen
}

set row_names      [macros_of $row_macro]
set code_names     [macros_of $code_macro]
set sample_names   [select_names $row_names $sample_macros   4  sample]
set sidelobe_names [select_names $row_names $sidelobe_macros 4  sidelobe]
set doppler_names  [select_names $row_names $doppler_macros  16 Doppler]
set code_name      [lindex [select_names $code_names * 1 code] 0]

# Each row holds, from the spine end westward, one pair of sample macros,
# one pair of sidelobe macros and four pairs of Doppler macros.
set south_row [concat [lrange $sample_names 0 1] [lrange $sidelobe_names 0 1] [lrange $doppler_names 0 7]]
set north_row [concat [lrange $sample_names 2 3] [lrange $sidelobe_names 2 3] [lrange $doppler_names 8 15]]

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
set row_master  [[ord::get_db] findMaster $row_macro]
set code_master [[ord::get_db] findMaster $code_macro]
set macro_width  [expr {[$row_master getWidth] / double($dbu)}]
set macro_height [expr {[$row_master getHeight] / double($dbu)}]
set code_width   [expr {[$code_master getWidth] / double($dbu)}]
set code_height  [expr {[$code_master getHeight] / double($dbu)}]
set site_width   0.054

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Pairs stand with their pin edges (west edge in R0) facing a shared
# channel. The west macro of a pair is mirrored so that its pins face east,
# and the north row is flipped top to bottom as well. The pairs share out
# evenly what the spine end leaves of the core width.
set pair_pitch [snap [expr {($core_urx - $spine_end - $core_llx) / 6.0 - $site_width / 2}] $site_width]
if {$pair_pitch < 2 * $macro_width + $pin_channel - 0.001} {
  error "floorplan: pairs need [expr {2 * $macro_width + $pin_channel}] um each, the core gives $pair_pitch"
}

proc place_row {names y orientations} {
  global core_llx macro_width pin_channel site_width pair_pitch
  set pairs [expr {[llength $names] / 2}]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    # Pair 0 is the one at the spine end
    set west_x [snap [expr {$core_llx + ($pairs - 1 - $pair) * $pair_pitch}] $site_width]
    set east_x [snap [expr {$west_x + $macro_width + $pin_channel}] $site_width]
    set east_name [lindex $names [expr {2 * $pair}]]
    set west_name [lindex $names [expr {2 * $pair + 1}]]
    place_macro -macro_name $west_name -location [list $west_x $y] -orientation [lindex $orientations 0] -exact
    place_macro -macro_name $east_name -location [list $east_x $y] -orientation [lindex $orientations 1] -exact
  }
}

place_row $south_row $core_lly {MY R0}
place_row $north_row [expr {$core_ury - $macro_height}] {R180 MX}

# Code macro at the spine end of the north row, pins facing west, with the
# port column between it and the east edge
set code_x [snap [expr {$core_urx - $port_column - $code_width}] $site_width]
set code_y [expr {$core_ury - $code_height}]
place_macro -macro_name $code_name -location [list $code_x $code_y] -orientation MX -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

check_macros

# ----------------------------------------------------------------------------
# Rows, halos and taps
# ----------------------------------------------------------------------------
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages over the pin channels and their mouths, so the placer
# leaves the channel to the SRAM wiring and only repair buffers go there
set mouth 2.16
foreach row {south north} {
  set names [set ${row}_row]
  for {set pair 0} {$pair < 6} {incr pair} {
    set west_box [[$block findInst [lindex $names [expr {2 * $pair + 1}]]] getBBox]
    set east_box [[$block findInst [lindex $names [expr {2 * $pair}]]] getBBox]
    set x1 [expr {[$west_box xMax] / double($dbu)}]
    set x2 [expr {[$east_box xMin] / double($dbu)}]
    if {$row eq "south"} {
      set y1 [expr {[$west_box yMin] / double($dbu)}]
      set y2 [expr {[$west_box yMax] / double($dbu) + $mouth}]
    } else {
      set y1 [expr {[$west_box yMin] / double($dbu) - $mouth}]
      set y2 [expr {[$west_box yMax] / double($dbu)}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# All ports on the east edge, which faces the spine, from north to south:
# samples, configuration bus, clock, reset and test, status, readout. Each
# bus is LSB first from the north, and the layers alternate between M4 and
# M6 tracks.
set pin_order {
  smp_i smp_q smp_valid frm_start
  cfg_valid cfg_addr cfg_data
  clk rst_n scan_en test_mode scan_in scan_out
  sts_busy sts_lock
  ro_credit ro_valid ro_last ro_data
}

proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

set ordered {}
set bterm_names {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend bterm_names [$bterm getName]
}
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

# Tracks: M4 at 0.012 + 0.048 k, M6 at 0.016 + 0.064 k
set track_offset(M4) 0.012
set track_pitch(M4)  0.048
set track_offset(M6) 0.016
set track_pitch(M6)  0.064
set pin_top    [expr {$core_ury - 1.0}]
set pin_bottom [expr {$core_lly + 1.0}]
set pin_step   [expr {($pin_top - $pin_bottom) / ([llength $ordered] - 1)}]
set index 0
foreach name $ordered {
  set layer [lindex $pin_layers [expr {$index % 2}]]
  set y [expr {$pin_top - $index * $pin_step}]
  set y [expr {$track_offset($layer) + round(($y - $track_offset($layer)) / $track_pitch($layer)) * $track_pitch($layer)}]
  place_pin -pin_name $name -layer $layer -location [list $die_width $y] -pin_size {0.48 0.064} -force_to_die_boundary -placed_status
  incr index
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $root/flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
check_constraints

write_checkpoint 2_floorplan
report_stage floorplan
