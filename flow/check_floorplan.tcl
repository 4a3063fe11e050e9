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
# Scan chains
# ----------------------------------------------------------------------------
# Chains are followed from each scan_in through the SI pins, with repair's
# buffers and inverters in between, to the flop that drives scan_out. The
# partitions' chains at the top are checked inside the partition.
source [file join [pwd] flow scan_common.tcl]
set scan_balance 4

set flops [scan_flops $block]
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
    violation "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
  }
}

# Pipeline flops of the partitions' chains, with SE and SI tied low
set pipe_flops [dict create]
if {[info exists scan_pipe_pattern]} {
  foreach inst $flops {
    if {[string match $scan_pipe_pattern [$inst getName]]} {
      dict set pipe_flops $inst none
    }
  }
}

# Scan enable and the link into each SI
set next [dict create]
proc tied_low {net} {
  lassign [scan_source $net] kind object
  return [expr {$kind eq "iterm" && [string match TIELO* [[[$object getInst] getMaster] getName]]}]
}

foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $pipe_flops $inst]} {
    foreach pin {SE SI} {
      if {![tied_low [[$inst findITerm $pin] getNet]]} {
        violation "$name/$pin of the pipeline flop is not tied low"
      }
    }
    continue
  }
  lassign [scan_source [[$inst findITerm SE] getNet]] kind object inversions
  if {$kind ne "bterm" || [$object getName] ne "scan_en" || $inversions % 2} {
    violation "$name/SE is not on scan_en"
  }
  lassign [scan_source [[$inst findITerm SI] getNet]] kind object
  if {$kind eq "bterm" && [scan_port_chain [$object getName]] ne ""} {
    dict lappend next [$object getName] $inst
  } elseif {$kind eq "iterm" && [scan_is_flop [$object getInst]] && [[$object getMTerm] getName] eq "QN"} {
    dict lappend next [$object getInst] $inst
  } else {
    violation "$name/SI is driven from neither a scan flop nor a scan_in port"
  }
}

# Own chains, from the flop or partition pin behind each scan_out
set own_chains {}
set last_flop [dict create]
foreach bterm [$block getBTerms] {
  set chain [scan_port_chain [$bterm getName]]
  if {$chain eq "" || [$bterm getIoType] ne "OUTPUT"} continue
  lassign [scan_source [$bterm getNet]] kind object
  if {$kind eq "iterm" && [dict exists $pipe_flops [$object getInst]]} {
    # A partition's chain between a pipeline flop at each end
    set pipe_out [$object getInst]
    lassign [scan_source [[$pipe_out findITerm D] getNet]] out_kind out_object
    set pipe_in ""
    set pin_chain ""
    if {$out_kind eq "iterm" && [[[$out_object getInst] getMaster] isBlock]} {
      set partition [$out_object getInst]
      set pin_chain [scan_port_chain [[$out_object getMTerm] getName]]
      lassign [scan_source [[$partition findITerm "scan_in\[$pin_chain\]"] getNet]] in_kind in_object
      if {$in_kind eq "iterm" && [dict exists $pipe_flops [$in_object getInst]]} {
        set pipe_in [$in_object getInst]
      }
    }
    set port_in ""
    if {$pipe_in ne ""} {
      lassign [scan_source [[$pipe_in findITerm D] getNet]] port_kind port_object
      if {$port_kind eq "bterm"} {
        set port_in [$port_object getName]
      }
    }
    if {$pin_chain eq "" || $pin_chain != $chain % 4 || $port_in ne "scan_in\[$chain\]"} {
      violation "scan_out\[$chain\] does not pass through a pipeline flop, one partition chain and a pipeline flop from scan_in\[$chain\]"
    }
    dict set pipe_flops $pipe_out $chain
    if {$pipe_in ne ""} {
      dict set pipe_flops $pipe_in $chain
    }
  } elseif {$kind eq "iterm" && [scan_is_flop [$object getInst]]} {
    lappend own_chains $chain
    dict set last_flop $chain [$object getInst]
  } elseif {$kind eq "iterm" && [[[$object getInst] getMaster] isBlock]} {
    # A partition's chain: the same chain number modulo 4 at both its pins
    set partition [$object getInst]
    set pin_chain [scan_port_chain [[$object getMTerm] getName]]
    lassign [scan_source [[$partition findITerm "scan_in\[$pin_chain\]"] getNet]] in_kind in_object
    if {$pin_chain != $chain % 4 || $in_kind ne "bterm" || [$in_object getName] ne "scan_in\[$chain\]"} {
      violation "scan_out\[$chain\] does not pass through one chain of [$partition getName]"
    }
  } else {
    violation "scan_out\[$chain\] is driven from neither a scan flop nor a partition"
  }
}

# Walk each chain
set on_chain [dict create]
set lengths  [dict create]
foreach chain [lsort -integer $own_chains] {
  set length 0
  set current "scan_in\[$chain\]"
  while {[dict exists $next $current]} {
    set successors [dict get $next $current]
    if {[llength $successors] > 1} {
      violation "[expr {[string match scan_in* $current] ? $current : [$current getName]}] feeds [llength $successors] scan inputs"
    }
    set current [lindex $successors 0]
    if {[dict exists $on_chain $current]} {
      violation "chain $chain meets [$current getName] a second time"
      break
    }
    dict set on_chain $current $chain
    incr length
  }
  dict set lengths $chain $length
  if {$current ne [dict get $last_flop $chain]} {
    violation "chain $chain ends on [expr {$length ? [$current getName] : $current}], not on the flop that drives scan_out\[$chain\]"
  }
  if {$length && [scan_is_first_stage $current]} {
    violation "chain $chain ends on the synchronizer first stage [$current getName]"
  }
}

set off_chain 0
foreach inst $flops {
  if {[dict exists $pipe_flops $inst] && [dict get $pipe_flops $inst] eq "none"} {
    violation "pipeline flop [$inst getName] is on no partition chain"
    continue
  }
  if {[dict exists $pipe_flops $inst]} continue
  if {![dict exists $on_chain $inst] && [incr off_chain] <= 10} {
    violation "[$inst getName] is on no chain"
  }
}
if {$off_chain > 10} {
  violation "[expr {$off_chain - 10}] more flops are on no chain"
}

# Lengths balanced, or one chain for each clock domain
set domains [dict create]
foreach inst $flops {
  dict set domains [scan_clock_port $inst] 1
}
if {[dict size $domains] > 1} {
  foreach {port chain} $scan_domain_chains {
    if {$chain ni $own_chains} {
      violation "no chain $chain for the flops clocked from $port"
      continue
    }
    foreach inst $flops {
      set port_here [scan_clock_port $inst]
      if {[dict exists $on_chain $inst] && ([dict get $on_chain $inst] == $chain) != ($port_here eq $port)} {
        violation "[$inst getName], clocked from $port_here, is on chain [dict get $on_chain $inst]"
        break
      }
    }
  }
} elseif {[llength $own_chains]} {
  set sizes [dict values $lengths]
  set spread [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]}]
  if {$spread > $scan_balance} {
    violation "chain lengths differ by $spread flops, more than $scan_balance"
  }
}
if {![llength $own_chains] && [llength $flops]} {
  violation "[llength $flops] scan flops and no chain of this level"
}
set summary {}
dict for {chain length} $lengths {
  lappend summary "$chain:$length"
}
puts "scan chains      [llength $own_chains] own chains of [llength $flops] flops, lengths $summary"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$violations} {
  puts "check_floorplan: $design FAILED with $violations violations ($odb)"
  exit 1
}
puts "check_floorplan: $design passed ($odb)"
exit 0
