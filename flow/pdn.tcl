# ============================================================================
# pdn.tcl : receiver partition power grid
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
# Standard cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, M5 straps upright and M6 straps across, pinned on M6
# for the top's M7 straps. The M5 pitch is half the stock one, to hold the
# partition's share of static drop with 25 SRAMs at 1.5 mW each.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM supply pins
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro; the M5 straps that
# pass over every macro take them up.
define_pdn_grid -name sram -macro -cells {fakeram7_128x64 fakeram7_256x32} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------
check_supplies

write_checkpoint 3_pdn
report_stage pdn 0
