# ============================================================================
# cor_rx.toml : sign-off configuration of the receiver partition
# ============================================================================

include = "signoff/cor_rx.limits.toml"
design  = "designs/cor_rx.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/cor_rx/1_synth.v"
odb   = "build/cor_rx/6_final.odb"
gds   = "build/cor_rx/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cor_rx.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cor_rx.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/sram/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/sram/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"
