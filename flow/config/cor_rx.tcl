# ============================================================================
# cor_rx.tcl : receiver partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set macro_lefs [list $kit/lef/fakeram7_128x64.lef $kit/lef/fakeram7_256x32.lef]
set macro_libs [list $kit/lib/fakeram7_128x64.lib $kit/lib/fakeram7_256x32.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline in um, margins bottom, top, west, east. The core is 380 rows
# from 2.16 um up, a multiple of 8 rows plus 4, which puts the SRAM pins of
# both rows on M4 tracks. The east margin keeps the M6 straps clear of the
# pins. The width is the outline at the specified 52% utilization once
# routed, from run R10's routed cells (50.68% at 356.562 um, scaled on the
# core width); the flow document gives the relations.
set die_width       347.544
set die_height      105.3
set core_margins    {2.16 0.54 0.54 1.62}
set site            asap7sc7p5t

set row_macro       fakeram7_128x64
set code_macro      fakeram7_256x32
set pin_channel     14.0
set spine_end       40.0
set port_column     8.0
set macro_halo      1.08
set pin_layers      {M4 M6}
set pin_edge        east

# Macro roles by instance path. Doppler planes 0 and 1 take the south row,
# 2 and 3 the north row.
set sample_macros   u_sample_buf.*
set sidelobe_macros u_back.u_sidelobe.*
set doppler_macros  u_back.u_planes.*

# ----------------------------------------------------------------------------
# Routing and placement
# ----------------------------------------------------------------------------
set min_route_layer M2
set max_route_layer M6
# Global routing of the first placement overflowed between the Doppler
# macros, where their 2,048 data pins meet the plane logic, so cells are
# spread close to the average density instead of packed at 0.60.
set place_density   0.52
set target_util     52.0
set repair_max_util 80

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets its own buffer, driven from a register tree net
# within sram_tap_reach um, so that the SRAM is clocked sram_clock_lead ps
# ahead of the flops that drive it. tap_buffer_delay is the buffer's delay
# at the slow corner, and the choice of net is corrected for tap_rounds.
set cts_root_buffer  BUFx12_ASAP7_75t_L
set clock_gate_master ICGx4_ASAP7_75t_L
set cts_buffers      {BUFx12_ASAP7_75t_L}
set sram_clock_pin   clk
set sram_clock_lead  40.0
set sram_tap_buffer  BUFx4_ASAP7_75t_L
set sram_tap_reach   150.0
set tap_buffer_delay 20.0
set tap_rounds       4
set hold_margin      10
set eco_hold_margin  15
set eco_skip_hold    5
set leaf_span_limit  75.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment 0.3
