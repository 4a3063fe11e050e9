# ============================================================================
# scan_en_tree.tcl : planned buffer tree for the scan enable
# ============================================================================
# Placement's repair left scan_en as chains of up to 20 buffers with leaves
# of 30 loads spread over the band, and the routed SE pins of one leaf broke
# the slew limit. The tree is rebuilt from where the sinks are.
set scan_en_port          scan_en
set scan_en_leaf_buffer   BUFx6f_ASAP7_75t_L
set scan_en_leaf_fanout   20
set scan_en_leaf_span     30.0
set scan_en_branch_buffer BUFx12f_ASAP7_75t_L
set scan_en_branch_fanout 8
set scan_en_branch_span   60.0
set scan_en_branch_levels 2
set scan_en_trunk_pitch   50.0

# ----------------------------------------------------------------------------
# Present tree
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_net [$block findNet $scan_en_port]
if {$port_net eq "NULL"} { error "scan enable: no net $scan_en_port" }

set sinks   {}
set buffers {}
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      set box [$inst getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

foreach sink $sinks { [lindex $sink 0] disconnect }
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Clustering
# ----------------------------------------------------------------------------
# Recursive halving along the longer side keeps clusters compact and about
# equal in size.
proc scan_en_clusters {items fanout span_limit} {
  global units
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set span_x [expr {([lindex $xs end] - [lindex $xs 0]) / double($units)}]
  set span_y [expr {([lindex $ys end] - [lindex $ys 0]) / double($units)}]
  if {[llength $items] <= $fanout && max($span_x, $span_y) <= $span_limit} {
    return [list $items]
  }
  if {[llength $items] == 1} { return [list $items] }
  set axis   [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [scan_en_clusters [lrange $sorted 0 [expr {$half - 1}]] $fanout $span_limit] \
                 [scan_en_clusters [lrange $sorted $half end] $fanout $span_limit]]
}

# A buffer at the loads' centroid, driving them
proc scan_en_buffer {name master_name loads} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  foreach load $loads {
    [lindex $load 0] connect $net
  }
  return [list [$inst findITerm A] $x $y]
}

# ----------------------------------------------------------------------------
# Leaves and branches
# ----------------------------------------------------------------------------
set loads {}
set index 0
foreach cluster [scan_en_clusters $sinks $scan_en_leaf_fanout $scan_en_leaf_span] {
  lappend loads [scan_en_buffer scan_en_leaf_$index $scan_en_leaf_buffer $cluster]
  incr index
}
set leaf_count $index

for {set level 1} {$level <= $scan_en_branch_levels} {incr level} {
  set next  {}
  set index 0
  foreach cluster [scan_en_clusters $loads $scan_en_branch_fanout $scan_en_branch_span] {
    lappend next [scan_en_buffer scan_en_branch_${level}_$index $scan_en_branch_buffer $cluster]
    incr index
  }
  set loads $next
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A single net across the band would give its far end several hundred ps of
# slew, so the branches hang on a chain of buffers running west from the
# port, one for each scan_en_trunk_pitch of width. The enable only switches
# ahead of a shift, so the chain's delay does not matter.
set pitch  [expr {int($scan_en_trunk_pitch * $units)}]
set groups [dict create]
foreach load $loads {
  dict lappend groups [expr {[lindex $load 1] / $pitch}] $load
}
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set trunk_x  [expr {[$port_box xMin] - 4 * $units}]
set trunk_y  [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set master   [[ord::get_db] findMaster $scan_en_branch_buffer]
set root_buffer [odb::dbInst_create $block $master scan_en_root]
$root_buffer setLocation [expr {$trunk_x - [$master getWidth]}] [expr {$trunk_y - [$master getHeight] / 2}]
$root_buffer setPlacementStatus PLACED
[$root_buffer findITerm A] connect $port_net
set trunk_net [odb::dbNet_create $block scan_en_root_net]
[$root_buffer findITerm Y] connect $trunk_net
set index 0
foreach window [lsort -integer -decreasing [dict keys $groups]] {
  set members [dict get $groups $window]
  set sum_y 0
  foreach member $members { incr sum_y [lindex $member 2] }
  set x [expr {$window * $pitch + $pitch / 2}]
  set y [expr {$sum_y / [llength $members]}]
  set trunk [scan_en_buffer scan_en_trunk_$index $scan_en_branch_buffer $members]
  set inst  [[lindex $trunk 0] getInst]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  [lindex $trunk 0] connect $trunk_net
  set trunk_net [[$inst findITerm Y] getNet]
  incr index
}

global_connect
detailed_placement
puts [format "scan enable: %d sinks, %d leaves, %d branch levels, %d trunk buffers, %d buffers removed" \
  [llength $sinks] $leaf_count $scan_en_branch_levels $index [llength $buffers]]
