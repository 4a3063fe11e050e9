# ============================================================================
# pdn_top.tcl : top power grid over the partitions
# ============================================================================
source [file join [pwd] flow load.tcl]

read_db $out/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# The strips and the spine get the partition's own M1, M2, M5 and M6 grid.
# M7 straps run north over every partition and meet its M6 straps, and an
# M8 and M9 mesh carries the supply from the bumps. Each rail's bumps stand
# 48 um apart on every fourth M9 strap pair.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs and the M7 straps stand about 1.8 um clear of the spine's
# west edge, so their offsets follow the partition width. A pair 0.08 um
# east of the west column's edge put the M4 pads of its stacks down to the
# M2 rails in front of the partitions' M4 pins (DRT-0073 at an offset of
# 0.3 um), and the offsets of the old width left a pair 0.07 um east of
# that edge at 347.544 um.
set m5_offset [expr {fmod($partition_width + 1.848, 2.7)}]
set m7_offset [expr {fmod($partition_width + 1.838, 10.8)}]
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $m7_offset
# The M8 and M9 pairs stand 8 and 12 um apart. At 24 um each, with every
# partition's 122.5 mW drawn evenly from its M6 pins, the die's edges past
# the outer bump columns read 17 to 18 mV of drop against a limit of 14
# (make ir-map-goshenite_cor); at 8 and 12 um they read 9 to 10. M8 cannot
# be wider than 2 um (PDN-0107), and a wider M9 would move the bumps' straps.
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 8.0  -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 12.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the cut spacing rule; 0.078 um pitch passes it.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the layout check; 0.114 um pitch passes it.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition's M6 supply pins join the M7 straps that cross it.
define_pdn_grid -name partitions -macro -cells cor_rx -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

check_supplies

write_checkpoint 3_pdn
report_stage pdn 0
