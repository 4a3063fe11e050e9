# ============================================================================
# eco_access_bad.tcl : a cell against a scan flop's SE side must fail
# ============================================================================
source [file join [pwd] flow eco_access.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# First scan flop in the database and a buffer against its SE side
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [eco_scan_side $inst] ne ""} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "eco access: $::env(CHECK_ODB) holds no scan flop"
}
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set cell   [odb::dbInst_create $block $master eco_access_probe]
set box    [$flop getBBox]
if {[eco_scan_side $flop] eq "left"} {
  set x [expr {[$box xMin] - [$master getWidth]}]
} else {
  set x [$box xMax]
}
$cell setOrient [$flop getOrient]
$cell setLocation $x [$box yMin]
$cell setPlacementStatus PLACED
puts "eco access: [$cell getName] placed against the [eco_scan_side $flop] side of [$flop getName]"

if {![catch {eco_check_access [list $cell] 2} message]} {
  error "eco access: the check passed a cell against a scan flop's SE side"
}
if {![string match "*on the side of its SE pin*" [join [eco_access_faults [list $cell] 2]]]} {
  error "eco access: the check failed without naming the SE pin"
}
puts "eco access: the probe failed the check as it must ($message)"
