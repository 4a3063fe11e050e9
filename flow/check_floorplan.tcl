# ============================================================================
# check_floorplan.tcl : placed design against its floorplan targets
# ============================================================================
set design $::env(DESIGN)
set kit    $::env(KIT)
set odb    $::env(CHECK_ODB)
source [file join [pwd] flow config $design.tcl]

if {![file exists $odb]} {
  puts "check_floorplan: $odb does not exist"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set violations 0

proc violation {message} {
  global violations
  puts "VIOLATION $message"
  incr violations
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Cells, taps and macros over the core, held below the routed target, since
# the tree and hold repair still add to it
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization      %.1f%% (target %.1f%%)" $utilization $target_util]
if {$utilization > $target_util} {
  violation [format "utilization %.1f%% is above the target %.1f%%" $utilization $target_util]
}

# ----------------------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------------------
# No row reaches into the halo of a macro, and once cells are legal, no cell
# lies there. Global placement alone still lets cells overlap.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round($macro_halo * $dbu) - 1}]

proc in_keepout {box macro} {
  global halo
  set keepout [$macro getBBox]
  return [expr {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
                [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo}]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    if {[in_keepout $box $macro]} {
      violation "row [$row getName] reaches into the keep-out of [$macro getName]"
    }
  }
}

set legal [regexp {^([5-9]|[1-9][0-9])_} [file tail $odb]]
set intruders 0
if {$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach macro $macros {
      if {[in_keepout [$inst getBBox] $macro] && [incr intruders] <= 10} {
        violation "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
puts "keep-outs        [llength $macros] macros, halo $macro_halo um, [expr {$legal ? "$intruders cells inside" : "rows only before legal placement"}]"

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
# Pins are on the west edge of a macro in R0 and MX, east in MY and R180.
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

foreach macro $macros {
  set name   [$macro getName]
  set master [[$macro getMaster] getName]
  set box    [$macro getBBox]
  set orient [$macro getOrient]
  if {$master eq $row_macro} {
    # Flush with the north or south core edge, flipped to face the band
    if {[$box yMin] == [$core yMin]} {
      set allowed {R0 MY}
    } elseif {[$box yMax] == [$core yMax]} {
      set allowed {MX R180}
    } else {
      violation "$name is not flush with the north or south core edge"
      continue
    }
    if {$orient ni $allowed} {
      violation "$name is $orient, expected one of $allowed"
    }
    # The pin edge faces a partner's pin edge across the channel
    set channel [expr {round($pin_channel * $dbu)}]
    set partner ""
    foreach other $macros {
      if {$other eq $macro || [[$other getMaster] getName] ne $row_macro} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin]} continue
      if {[pin_side $macro] eq "west" && [pin_side $other] eq "east" &&
          abs([$box xMin] - [$other_box xMax] - $channel) < $dbu / 10} {
        set partner $other
      }
      if {[pin_side $macro] eq "east" && [pin_side $other] eq "west" &&
          abs([$other_box xMin] - [$box xMax] - $channel) < $dbu / 10} {
        set partner $other
      }
    }
    if {$partner eq ""} {
      violation "$name has no partner across a $pin_channel um pin channel"
    }
  } elseif {$master eq $code_macro} {
    if {[pin_side $macro] ne "west"} {
      violation "$name has its pins away from the logic"
    }
  } elseif {[info exists block_orientations]} {
    set expected [dict get $block_orientations $name]
    if {$orient ne $expected} {
      violation "$name is $orient, expected $expected"
    }
  } else {
    violation "$name is a macro the floorplan does not plan"
  }
}
puts "orientation      checked [llength $macros] macros"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set edge_coordinate [dict get [list \
  east  [list x [$die xMax]] west  [list x [$die xMin]] \
  north [list y [$die yMax]] south [list y [$die yMin]]] $pin_edge]
lassign $edge_coordinate axis edge_value
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr pins
  set name [$bterm getName]
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        violation "pin $name is on $layer, expected one of $pin_layers"
      }
      set touches [expr {$axis eq "x" ?
        ([$box xMin] == $edge_value || [$box xMax] == $edge_value) :
        ([$box yMin] == $edge_value || [$box yMax] == $edge_value)}]
      if {!$touches} {
        violation "pin $name is not on the $pin_edge edge"
      }
    }
  }
  if {!$placed} {
    violation "pin $name is not placed"
  }
}
puts "pins             $pins signal pins checked for the $pin_edge edge and layers $pin_layers"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_level [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]
set path_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
set decoder [odb::dbWireDecoder]
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  $decoder begin $wire
  set code [$decoder next]
  while {$code != $::odb::dbWireDecoder_END_DECODE} {
    if {$code in $path_codes && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      violation "net [$net getName] is routed on [[$decoder getLayer] getName], above $max_route_layer"
      break
    }
    set code [$decoder next]
  }
}
puts "routing layers   $min_route_layer to $max_route_layer, $wired routed nets"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$violations} {
  puts "check_floorplan: $design FAILED with $violations violations ($odb)"
  exit 1
}
puts "check_floorplan: $design passed ($odb)"
exit 0
