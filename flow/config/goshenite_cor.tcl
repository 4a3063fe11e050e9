# ============================================================================
# goshenite_cor.tcl : correlator top settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The partition comes in as its abstract and one timing model per corner,
# from its own build unless PARTITION_VIEWS names another folder.
set partition_out [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : [file join [file dirname $kit] cor_rx]}]
set macro_lefs    [list $partition_out/cor_rx.lef]
set macro_libs    [list $partition_out/cor_rx_%PROCESS%.lib]
set macro_gds     [list $partition_out/10_final.gds]

# The stages with propagated clocks (CLOCKED_VIEWS set by make) read
# copies that carry the partition's own tree (flow/clocked_view.py).
if {[info exists ::env(CLOCKED_VIEWS)] && $::env(CLOCKED_VIEWS)} {
  set macro_libs [list [file join [file dirname $kit] goshenite_cor views cor_rx_%PROCESS%.lib]]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Partition outline as built, then the top's strips in um. Partition rows
# step by a multiple of 0.192 um, so the partitions' M4 and M6 pins stay on
# the top's tracks. The spine is 222 sites wide.
set partition_width  347.544
set partition_height 105.3
set south_strip      19.968
set row_channel      4.14
set channel_reach    20.0
set spine_width      11.988
set site             asap7sc7p5t

set die_width        [expr {2 * $partition_width + $spine_width}]
set die_height       453.87
set core_bottom      0.54
# The core ends a row below the die's north edge. With the core reaching
# that edge, its last M1 and M2 rails and the M3, M5 and M9 shapes that
# the grid carries to them stood 9 nm beyond the die, the M9 supply pins
# among them; the south strip is 0.192 um lower, so that the north
# partitions end below the core's edge.
set core_top         [expr {$die_height - 0.27}]

# West column R0 from south to north, east column mirrored so that every
# partition's ports face the spine
set partition_master cor_rx
set block_orientations {
  u_rx0 R0 u_rx1 R0 u_rx2 R0 u_rx3 R0
  u_rx4 MY u_rx5 MY u_rx6 MY u_rx7 MY
}
set macro_halo       1.08
set row_macro        fakeram7_128x64
set code_macro       fakeram7_256x32
set pin_channel      13.0

set pin_layers       {M5 M7}
set port_buffer      BUFx4_ASAP7_75t_L

# The partitions' scan outputs are tied low until their chains are stitched,
# so the top's chain outputs 0 to 31 have no timed path before that stage.
set unconstrained_allowed {{^scan_out\[([0-9]|[12][0-9]|3[01])\]$}}
set pin_edge         south
set pin_pitch        0.48

# ----------------------------------------------------------------------------
# Routing and placement
# ----------------------------------------------------------------------------
set min_route_layer  M2
set max_route_layer  M7
set place_density    0.60

# The partitions fill about nine tenths of the top's core, so its own bound
# only catches an outline that has lost its strips.
set target_util      95.0
set repair_max_util  99

# ----------------------------------------------------------------------------
# Power grid analysis
# ----------------------------------------------------------------------------
# Each partition draws the power of its own sign-off run on the workload
# (R13).
set partition_power_mw 122.5
set ir_drop_limit      2.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The partitions and the strip registers get trees of their own. Delay
# buffers of about delay_buffer_ps each by corner even out the partition
# pins and set the strip and the registers' mean against the partitions,
# whose insertion comes from the views.
set cts_root_buffer     BUFx12_ASAP7_75t_L
set cts_buffers         {BUFx12_ASAP7_75t_L}
set delay_buffer        BUFx4_ASAP7_75t_L
set delay_buffer_ps     {slow 28.0 typ 21.0 fast 16.5}
set max_chain           40
set clock_wire_reach    100
set delay_rounds        4
set port_spread_limit   {core_clk 40.0 fab_clk 100.0}
set hold_margin         15
# Flat timing read the spine's sample lines 24 ps worse in hold at FF than
# the partition views did (R18), so the partitions' clock pins get that much
# more hold uncertainty in repair.
set hold_uncertainty_ps 8.0
set block_hold_margin   25.0
set eco_hold_margin     15
set eco_skip_hold       5
set hold_buffer_percent 50

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------
# Hold at the partition inputs reads worse in flat timing than on the
# partition views, so each input keeps eco_boundary_hold_margin at FF on
# the routed parasitics (flow document, section 16). Each delay cell is
# listed with the least hold it gained at a partition pin at FF in the
# first ECO of R18, which is 3 to 7 ps below its own delay. HB4 was not
# used there and is given its delay at 10 ps of slew less 3 ps. The cells
# take about eco_slow_factor times as long at SS.
set eco_boundary_hold_margin 30
set eco_delay_cells {
  HB1xp67_ASAP7_75t_L 8
  HB2xp67_ASAP7_75t_L 15
  HB3xp67_ASAP7_75t_L 23
  HB4xp67_ASAP7_75t_L 30
}
set eco_slow_factor          1.8
set eco_slew_buffer          BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Scan pipeline
# ----------------------------------------------------------------------------
# Each partition chain passes a pipeline flop at the top on its way in and
# out (scan_pipe_in and scan_pipe_out in the RTL). The scan swap makes them
# scan flops like every other, and the stitch, which chains every scan flop
# of a clock domain, puts them into chain 32 as well. After the stitch each
# one is taken out again: its chain successor (a flop's SI, or the buffer of
# the chain's scan_out) moves to the net ahead of it, and its SE and SI go
# to a tie cell of its own, so that it captures D in every mode. With SI on
# D instead, hold repair once buffered that shared net and moved neither
# load (DRT-0222 on the dangling buffer, run R17). Idempotent, so it runs
# ahead of every parasitics estimate.
set scan_pipe_pattern {scan_pipe_*}
set scan_pipe_tie     TIELOx1_ASAP7_75t_L

proc scan_pipe_unstitch {} {
  set block [ord::get_db_block]
  set taken 0
  foreach inst [$block getInsts] {
    if {![string match $::scan_pipe_pattern [$inst getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si     [$inst findITerm SI]
    set se     [$inst findITerm SE]
    set si_net [$si getNet]
    set qn_net [[$inst findITerm QN] getNet]
    if {[$se getNet] ne "NULL" && [string match *_tie_net [[$se getNet] getName]]} continue
    if {$si_net ne $qn_net} {
      foreach iterm [$qn_net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set chain_end 0
        if {[regexp {^BUF} [[$load getMaster] getName]]} {
          foreach out_iterm [$load getITerms] {
            if {![$out_iterm isOutputSignal] || [$out_iterm getNet] eq "NULL"} continue
            foreach bterm [[$out_iterm getNet] getBTerms] {
              if {[regexp {^scan_out\[(32|33)\]$} [$bterm getName]]} {
                set chain_end 1
              }
            }
          }
        }
        if {($pin eq "SI" && [string match SDFH* [[$load getMaster] getName]]) || $chain_end} {
          $iterm disconnect
          $iterm connect $si_net
        }
        if {$chain_end} {
          # The stitch keeps a synchronizer's first stage off a chain's end
          foreach driver [$si_net getITerms] {
            if {[$driver isOutputSignal] && [string match *meta_reg [[$driver getInst] getName]]} {
              error "scan: taking [$inst getName] out leaves a chain ending on [[$driver getInst] getName]"
            }
          }
        }
      }
    }
    set name [$inst getName]
    set tie  [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_pipe_tie] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_net]
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    [$tie findITerm L] connect $tie_net
    foreach iterm [list $si $se] {
      $iterm disconnect
      $iterm connect $tie_net
    }
    incr taken
  }
  if {$taken} {
    global_connect
    puts "scan: $taken pipeline flops ($::scan_pipe_pattern) taken out of the top's chains, SE and SI tied low"
    set report [open $::out/reports/scan_chains.txt a]
    puts $report "$taken pipeline flops ($::scan_pipe_pattern) taken out of the chains above after the stitch, SE and SI tied low"
    close $report
  }
}

if {[info commands estimate_parasitics_default] eq ""} {
  rename estimate_parasitics estimate_parasitics_default
  proc estimate_parasitics {args} {
    scan_pipe_unstitch
    uplevel 1 [list estimate_parasitics_default {*}$args]
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# With scan, five vertical overflows stayed in the spine beside the lowest
# partition row at 0.3 (GRT-0116). At 0.25 the first route was clean, but
# the hold buffers of the repair left nine on M2 and M3 at 92% of the free
# area.
set route_adjustment 0.2

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------
# Sign-off's extraction read up to 407 ps of slew at SS on 60 spine flops'
# D pins (sample and configuration lines) that the flow's estimates kept
# under the 320 ps limit with a margin of 10%. Every repair at this level
# keeps a margin of repair_slew_margin instead.
set repair_slew_margin 25
if {[info commands repair_design_default] eq ""} {
  rename repair_design repair_design_default
  proc repair_design {args} {
    set index [lsearch -exact $args -slew_margin]
    if {$index >= 0} {
      lset args [expr {$index + 1}] $::repair_slew_margin
    }
    uplevel 1 [list repair_design_default {*}$args]
  }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# The free area of the top is 92% full once the channels are blocked, and
# the legalizer had to move cells up to 94 um, past its default reach.
# Every legalization at this level gets a reach of 300 x 60 um.
if {[info commands detailed_placement_default] eq ""} {
  rename detailed_placement detailed_placement_default
  proc detailed_placement {args} {
    detailed_placement_default -max_displacement {300 60} {*}$args
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The scan ports run up to 450 um between the south pins and the partitions,
# against about 250 ps of wire budget. On M2 and M3 (32 ohm/um) their
# repeated wires took about 400 ps, and M6 and M7 have 12. The full route
# takes the most critical nets to the low-resistance layers.
set critical_nets_pct 10
if {[info commands global_route_default] eq ""} {
  rename global_route global_route_default
  proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      return [global_route_default {*}$args]
    }
    global_route_default -resistance_aware -critical_nets_percentage $::critical_nets_pct {*}$args
  }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router ran a scan input on M7 over u_rx3, 0.26 um inside its spine
# edge, and dropped to M6 there into the partition's blockage (one short
# left after 64 passes). An M7 strip of partition_edge_strip along each
# partition's spine edge is blocked while the router runs, so its vias
# land in the spine.
set partition_edge_strip 0.6
if {[info commands detailed_route_default] eq ""} {
  rename detailed_route detailed_route_default
  proc detailed_route {args} {
    set block  [ord::get_db_block]
    set units  [$block getDbUnitsPerMicron]
    set width  [expr {round($::partition_edge_strip * $units)}]
    set layer  [[[ord::get_db] getTech] findLayer M7]
    set strips {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$inst getOrient] eq "R0"} {
        set x [expr {[$box xMax] - $width}]
      } else {
        set x [$box xMin]
      }
      lappend strips [odb::dbObstruction_create $block $layer $x [$box yMin] [expr {$x + $width}] [$box yMax]]
    }
    set failed [catch {uplevel 1 [list detailed_route_default {*}$args]} result]
    foreach strip $strips {
      odb::dbObstruction_destroy $strip
    }
    if {$failed} { error $result }
    return $result
  }
}
