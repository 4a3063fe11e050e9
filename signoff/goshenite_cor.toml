# ============================================================================
# goshenite_cor.toml : sign-off configuration of the correlator top
# ============================================================================

include = "signoff/goshenite_cor.limits.toml"
design  = "designs/goshenite_cor.json"

# The top's DRC deck cuts the die into 672 windows and its LVS and timing
# read eight partitions flat: every tool gets three times its time-out.
patience = 3

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/goshenite_cor/1_synth.v"
odb   = "build/goshenite_cor/10_final.odb"
gds   = "build/goshenite_cor/10_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/goshenite_cor.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/goshenite_cor.shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened partition and memories
# ----------------------------------------------------------------------------
[[macro]]
name = "cor_rx"
lef  = "build/cor_rx/cor_rx.lef"
gds  = "build/cor_rx/10_final.gds"
lib  = { slow = "build/cor_rx/cor_rx_SS.lib", typical = "build/cor_rx/cor_rx_TT.lib", fast = "build/cor_rx/cor_rx_FF.lib" }

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/sram/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/sram/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The supply comes in at bumps on the M9 straps, each rail's bumps on a 48 um
# square grid and the VSS grid offset by 24 um in both directions. A bump is
# fed at three points, 6 um apart along its strap under the pad, and stands
# over the crossing of its rail's M9 and M8 straps.
[power]
sources.VDD = [
  ["M9", 9.2, 3.74], ["M9", 9.2, 9.74], ["M9", 9.2, 15.74], ["M9", 57.2, 3.74], ["M9", 57.2, 9.74], ["M9", 57.2, 15.74],
  ["M9", 105.2, 3.74], ["M9", 105.2, 9.74], ["M9", 105.2, 15.74], ["M9", 153.2, 3.74], ["M9", 153.2, 9.74], ["M9", 153.2, 15.74],
  ["M9", 201.2, 3.74], ["M9", 201.2, 9.74], ["M9", 201.2, 15.74], ["M9", 249.2, 3.74], ["M9", 249.2, 9.74], ["M9", 249.2, 15.74],
  ["M9", 297.2, 3.74], ["M9", 297.2, 9.74], ["M9", 297.2, 15.74], ["M9", 345.2, 3.74], ["M9", 345.2, 9.74], ["M9", 345.2, 15.74],
  ["M9", 393.2, 3.74], ["M9", 393.2, 9.74], ["M9", 393.2, 15.74], ["M9", 441.2, 3.74], ["M9", 441.2, 9.74], ["M9", 441.2, 15.74],
  ["M9", 489.2, 3.74], ["M9", 489.2, 9.74], ["M9", 489.2, 15.74], ["M9", 537.2, 3.74], ["M9", 537.2, 9.74], ["M9", 537.2, 15.74],
  ["M9", 585.2, 3.74], ["M9", 585.2, 9.74], ["M9", 585.2, 15.74], ["M9", 633.2, 3.74], ["M9", 633.2, 9.74], ["M9", 633.2, 15.74],
  ["M9", 681.2, 3.74], ["M9", 681.2, 9.74], ["M9", 681.2, 15.74],
  ["M9", 9.2, 51.74], ["M9", 9.2, 57.74], ["M9", 9.2, 63.74], ["M9", 57.2, 51.74], ["M9", 57.2, 57.74], ["M9", 57.2, 63.74],
  ["M9", 105.2, 51.74], ["M9", 105.2, 57.74], ["M9", 105.2, 63.74], ["M9", 153.2, 51.74], ["M9", 153.2, 57.74], ["M9", 153.2, 63.74],
  ["M9", 201.2, 51.74], ["M9", 201.2, 57.74], ["M9", 201.2, 63.74], ["M9", 249.2, 51.74], ["M9", 249.2, 57.74], ["M9", 249.2, 63.74],
  ["M9", 297.2, 51.74], ["M9", 297.2, 57.74], ["M9", 297.2, 63.74], ["M9", 345.2, 51.74], ["M9", 345.2, 57.74], ["M9", 345.2, 63.74],
  ["M9", 393.2, 51.74], ["M9", 393.2, 57.74], ["M9", 393.2, 63.74], ["M9", 441.2, 51.74], ["M9", 441.2, 57.74], ["M9", 441.2, 63.74],
  ["M9", 489.2, 51.74], ["M9", 489.2, 57.74], ["M9", 489.2, 63.74], ["M9", 537.2, 51.74], ["M9", 537.2, 57.74], ["M9", 537.2, 63.74],
  ["M9", 585.2, 51.74], ["M9", 585.2, 57.74], ["M9", 585.2, 63.74], ["M9", 633.2, 51.74], ["M9", 633.2, 57.74], ["M9", 633.2, 63.74],
  ["M9", 681.2, 51.74], ["M9", 681.2, 57.74], ["M9", 681.2, 63.74],
  ["M9", 9.2, 99.74], ["M9", 9.2, 105.74], ["M9", 9.2, 111.74], ["M9", 57.2, 99.74], ["M9", 57.2, 105.74], ["M9", 57.2, 111.74],
  ["M9", 105.2, 99.74], ["M9", 105.2, 105.74], ["M9", 105.2, 111.74], ["M9", 153.2, 99.74], ["M9", 153.2, 105.74], ["M9", 153.2, 111.74],
  ["M9", 201.2, 99.74], ["M9", 201.2, 105.74], ["M9", 201.2, 111.74], ["M9", 249.2, 99.74], ["M9", 249.2, 105.74], ["M9", 249.2, 111.74],
  ["M9", 297.2, 99.74], ["M9", 297.2, 105.74], ["M9", 297.2, 111.74], ["M9", 345.2, 99.74], ["M9", 345.2, 105.74], ["M9", 345.2, 111.74],
  ["M9", 393.2, 99.74], ["M9", 393.2, 105.74], ["M9", 393.2, 111.74], ["M9", 441.2, 99.74], ["M9", 441.2, 105.74], ["M9", 441.2, 111.74],
  ["M9", 489.2, 99.74], ["M9", 489.2, 105.74], ["M9", 489.2, 111.74], ["M9", 537.2, 99.74], ["M9", 537.2, 105.74], ["M9", 537.2, 111.74],
  ["M9", 585.2, 99.74], ["M9", 585.2, 105.74], ["M9", 585.2, 111.74], ["M9", 633.2, 99.74], ["M9", 633.2, 105.74], ["M9", 633.2, 111.74],
  ["M9", 681.2, 99.74], ["M9", 681.2, 105.74], ["M9", 681.2, 111.74],
  ["M9", 9.2, 147.74], ["M9", 9.2, 153.74], ["M9", 9.2, 159.74], ["M9", 57.2, 147.74], ["M9", 57.2, 153.74], ["M9", 57.2, 159.74],
  ["M9", 105.2, 147.74], ["M9", 105.2, 153.74], ["M9", 105.2, 159.74], ["M9", 153.2, 147.74], ["M9", 153.2, 153.74], ["M9", 153.2, 159.74],
  ["M9", 201.2, 147.74], ["M9", 201.2, 153.74], ["M9", 201.2, 159.74], ["M9", 249.2, 147.74], ["M9", 249.2, 153.74], ["M9", 249.2, 159.74],
  ["M9", 297.2, 147.74], ["M9", 297.2, 153.74], ["M9", 297.2, 159.74], ["M9", 345.2, 147.74], ["M9", 345.2, 153.74], ["M9", 345.2, 159.74],
  ["M9", 393.2, 147.74], ["M9", 393.2, 153.74], ["M9", 393.2, 159.74], ["M9", 441.2, 147.74], ["M9", 441.2, 153.74], ["M9", 441.2, 159.74],
  ["M9", 489.2, 147.74], ["M9", 489.2, 153.74], ["M9", 489.2, 159.74], ["M9", 537.2, 147.74], ["M9", 537.2, 153.74], ["M9", 537.2, 159.74],
  ["M9", 585.2, 147.74], ["M9", 585.2, 153.74], ["M9", 585.2, 159.74], ["M9", 633.2, 147.74], ["M9", 633.2, 153.74], ["M9", 633.2, 159.74],
  ["M9", 681.2, 147.74], ["M9", 681.2, 153.74], ["M9", 681.2, 159.74],
  ["M9", 9.2, 195.74], ["M9", 9.2, 201.74], ["M9", 9.2, 207.74], ["M9", 57.2, 195.74], ["M9", 57.2, 201.74], ["M9", 57.2, 207.74],
  ["M9", 105.2, 195.74], ["M9", 105.2, 201.74], ["M9", 105.2, 207.74], ["M9", 153.2, 195.74], ["M9", 153.2, 201.74], ["M9", 153.2, 207.74],
  ["M9", 201.2, 195.74], ["M9", 201.2, 201.74], ["M9", 201.2, 207.74], ["M9", 249.2, 195.74], ["M9", 249.2, 201.74], ["M9", 249.2, 207.74],
  ["M9", 297.2, 195.74], ["M9", 297.2, 201.74], ["M9", 297.2, 207.74], ["M9", 345.2, 195.74], ["M9", 345.2, 201.74], ["M9", 345.2, 207.74],
  ["M9", 393.2, 195.74], ["M9", 393.2, 201.74], ["M9", 393.2, 207.74], ["M9", 441.2, 195.74], ["M9", 441.2, 201.74], ["M9", 441.2, 207.74],
  ["M9", 489.2, 195.74], ["M9", 489.2, 201.74], ["M9", 489.2, 207.74], ["M9", 537.2, 195.74], ["M9", 537.2, 201.74], ["M9", 537.2, 207.74],
  ["M9", 585.2, 195.74], ["M9", 585.2, 201.74], ["M9", 585.2, 207.74], ["M9", 633.2, 195.74], ["M9", 633.2, 201.74], ["M9", 633.2, 207.74],
  ["M9", 681.2, 195.74], ["M9", 681.2, 201.74], ["M9", 681.2, 207.74],
  ["M9", 9.2, 243.74], ["M9", 9.2, 249.74], ["M9", 9.2, 255.74], ["M9", 57.2, 243.74], ["M9", 57.2, 249.74], ["M9", 57.2, 255.74],
  ["M9", 105.2, 243.74], ["M9", 105.2, 249.74], ["M9", 105.2, 255.74], ["M9", 153.2, 243.74], ["M9", 153.2, 249.74], ["M9", 153.2, 255.74],
  ["M9", 201.2, 243.74], ["M9", 201.2, 249.74], ["M9", 201.2, 255.74], ["M9", 249.2, 243.74], ["M9", 249.2, 249.74], ["M9", 249.2, 255.74],
  ["M9", 297.2, 243.74], ["M9", 297.2, 249.74], ["M9", 297.2, 255.74], ["M9", 345.2, 243.74], ["M9", 345.2, 249.74], ["M9", 345.2, 255.74],
  ["M9", 393.2, 243.74], ["M9", 393.2, 249.74], ["M9", 393.2, 255.74], ["M9", 441.2, 243.74], ["M9", 441.2, 249.74], ["M9", 441.2, 255.74],
  ["M9", 489.2, 243.74], ["M9", 489.2, 249.74], ["M9", 489.2, 255.74], ["M9", 537.2, 243.74], ["M9", 537.2, 249.74], ["M9", 537.2, 255.74],
  ["M9", 585.2, 243.74], ["M9", 585.2, 249.74], ["M9", 585.2, 255.74], ["M9", 633.2, 243.74], ["M9", 633.2, 249.74], ["M9", 633.2, 255.74],
  ["M9", 681.2, 243.74], ["M9", 681.2, 249.74], ["M9", 681.2, 255.74],
  ["M9", 9.2, 291.74], ["M9", 9.2, 297.74], ["M9", 9.2, 303.74], ["M9", 57.2, 291.74], ["M9", 57.2, 297.74], ["M9", 57.2, 303.74],
  ["M9", 105.2, 291.74], ["M9", 105.2, 297.74], ["M9", 105.2, 303.74], ["M9", 153.2, 291.74], ["M9", 153.2, 297.74], ["M9", 153.2, 303.74],
  ["M9", 201.2, 291.74], ["M9", 201.2, 297.74], ["M9", 201.2, 303.74], ["M9", 249.2, 291.74], ["M9", 249.2, 297.74], ["M9", 249.2, 303.74],
  ["M9", 297.2, 291.74], ["M9", 297.2, 297.74], ["M9", 297.2, 303.74], ["M9", 345.2, 291.74], ["M9", 345.2, 297.74], ["M9", 345.2, 303.74],
  ["M9", 393.2, 291.74], ["M9", 393.2, 297.74], ["M9", 393.2, 303.74], ["M9", 441.2, 291.74], ["M9", 441.2, 297.74], ["M9", 441.2, 303.74],
  ["M9", 489.2, 291.74], ["M9", 489.2, 297.74], ["M9", 489.2, 303.74], ["M9", 537.2, 291.74], ["M9", 537.2, 297.74], ["M9", 537.2, 303.74],
  ["M9", 585.2, 291.74], ["M9", 585.2, 297.74], ["M9", 585.2, 303.74], ["M9", 633.2, 291.74], ["M9", 633.2, 297.74], ["M9", 633.2, 303.74],
  ["M9", 681.2, 291.74], ["M9", 681.2, 297.74], ["M9", 681.2, 303.74],
  ["M9", 9.2, 339.74], ["M9", 9.2, 345.74], ["M9", 9.2, 351.74], ["M9", 57.2, 339.74], ["M9", 57.2, 345.74], ["M9", 57.2, 351.74],
  ["M9", 105.2, 339.74], ["M9", 105.2, 345.74], ["M9", 105.2, 351.74], ["M9", 153.2, 339.74], ["M9", 153.2, 345.74], ["M9", 153.2, 351.74],
  ["M9", 201.2, 339.74], ["M9", 201.2, 345.74], ["M9", 201.2, 351.74], ["M9", 249.2, 339.74], ["M9", 249.2, 345.74], ["M9", 249.2, 351.74],
  ["M9", 297.2, 339.74], ["M9", 297.2, 345.74], ["M9", 297.2, 351.74], ["M9", 345.2, 339.74], ["M9", 345.2, 345.74], ["M9", 345.2, 351.74],
  ["M9", 393.2, 339.74], ["M9", 393.2, 345.74], ["M9", 393.2, 351.74], ["M9", 441.2, 339.74], ["M9", 441.2, 345.74], ["M9", 441.2, 351.74],
  ["M9", 489.2, 339.74], ["M9", 489.2, 345.74], ["M9", 489.2, 351.74], ["M9", 537.2, 339.74], ["M9", 537.2, 345.74], ["M9", 537.2, 351.74],
  ["M9", 585.2, 339.74], ["M9", 585.2, 345.74], ["M9", 585.2, 351.74], ["M9", 633.2, 339.74], ["M9", 633.2, 345.74], ["M9", 633.2, 351.74],
  ["M9", 681.2, 339.74], ["M9", 681.2, 345.74], ["M9", 681.2, 351.74],
  ["M9", 9.2, 387.74], ["M9", 9.2, 393.74], ["M9", 9.2, 399.74], ["M9", 57.2, 387.74], ["M9", 57.2, 393.74], ["M9", 57.2, 399.74],
  ["M9", 105.2, 387.74], ["M9", 105.2, 393.74], ["M9", 105.2, 399.74], ["M9", 153.2, 387.74], ["M9", 153.2, 393.74], ["M9", 153.2, 399.74],
  ["M9", 201.2, 387.74], ["M9", 201.2, 393.74], ["M9", 201.2, 399.74], ["M9", 249.2, 387.74], ["M9", 249.2, 393.74], ["M9", 249.2, 399.74],
  ["M9", 297.2, 387.74], ["M9", 297.2, 393.74], ["M9", 297.2, 399.74], ["M9", 345.2, 387.74], ["M9", 345.2, 393.74], ["M9", 345.2, 399.74],
  ["M9", 393.2, 387.74], ["M9", 393.2, 393.74], ["M9", 393.2, 399.74], ["M9", 441.2, 387.74], ["M9", 441.2, 393.74], ["M9", 441.2, 399.74],
  ["M9", 489.2, 387.74], ["M9", 489.2, 393.74], ["M9", 489.2, 399.74], ["M9", 537.2, 387.74], ["M9", 537.2, 393.74], ["M9", 537.2, 399.74],
  ["M9", 585.2, 387.74], ["M9", 585.2, 393.74], ["M9", 585.2, 399.74], ["M9", 633.2, 387.74], ["M9", 633.2, 393.74], ["M9", 633.2, 399.74],
  ["M9", 681.2, 387.74], ["M9", 681.2, 393.74], ["M9", 681.2, 399.74],
  ["M9", 9.2, 435.74], ["M9", 9.2, 441.74], ["M9", 9.2, 447.74], ["M9", 57.2, 435.74], ["M9", 57.2, 441.74], ["M9", 57.2, 447.74],
  ["M9", 105.2, 435.74], ["M9", 105.2, 441.74], ["M9", 105.2, 447.74], ["M9", 153.2, 435.74], ["M9", 153.2, 441.74], ["M9", 153.2, 447.74],
  ["M9", 201.2, 435.74], ["M9", 201.2, 441.74], ["M9", 201.2, 447.74], ["M9", 249.2, 435.74], ["M9", 249.2, 441.74], ["M9", 249.2, 447.74],
  ["M9", 297.2, 435.74], ["M9", 297.2, 441.74], ["M9", 297.2, 447.74], ["M9", 345.2, 435.74], ["M9", 345.2, 441.74], ["M9", 345.2, 447.74],
  ["M9", 393.2, 435.74], ["M9", 393.2, 441.74], ["M9", 393.2, 447.74], ["M9", 441.2, 435.74], ["M9", 441.2, 441.74], ["M9", 441.2, 447.74],
  ["M9", 489.2, 435.74], ["M9", 489.2, 441.74], ["M9", 489.2, 447.74], ["M9", 537.2, 435.74], ["M9", 537.2, 441.74], ["M9", 537.2, 447.74],
  ["M9", 585.2, 435.74], ["M9", 585.2, 441.74], ["M9", 585.2, 447.74], ["M9", 633.2, 435.74], ["M9", 633.2, 441.74], ["M9", 633.2, 447.74],
  ["M9", 681.2, 435.74], ["M9", 681.2, 441.74], ["M9", 681.2, 447.74],
]
sources.VSS = [
  ["M9", 30.0, 24.54], ["M9", 30.0, 30.54], ["M9", 30.0, 36.54], ["M9", 78.0, 24.54], ["M9", 78.0, 30.54], ["M9", 78.0, 36.54],
  ["M9", 126.0, 24.54], ["M9", 126.0, 30.54], ["M9", 126.0, 36.54], ["M9", 174.0, 24.54], ["M9", 174.0, 30.54], ["M9", 174.0, 36.54],
  ["M9", 222.0, 24.54], ["M9", 222.0, 30.54], ["M9", 222.0, 36.54], ["M9", 270.0, 24.54], ["M9", 270.0, 30.54], ["M9", 270.0, 36.54],
  ["M9", 318.0, 24.54], ["M9", 318.0, 30.54], ["M9", 318.0, 36.54], ["M9", 366.0, 24.54], ["M9", 366.0, 30.54], ["M9", 366.0, 36.54],
  ["M9", 414.0, 24.54], ["M9", 414.0, 30.54], ["M9", 414.0, 36.54], ["M9", 462.0, 24.54], ["M9", 462.0, 30.54], ["M9", 462.0, 36.54],
  ["M9", 510.0, 24.54], ["M9", 510.0, 30.54], ["M9", 510.0, 36.54], ["M9", 558.0, 24.54], ["M9", 558.0, 30.54], ["M9", 558.0, 36.54],
  ["M9", 606.0, 24.54], ["M9", 606.0, 30.54], ["M9", 606.0, 36.54], ["M9", 654.0, 24.54], ["M9", 654.0, 30.54], ["M9", 654.0, 36.54],
  ["M9", 702.0, 24.54], ["M9", 702.0, 30.54], ["M9", 702.0, 36.54],
  ["M9", 30.0, 72.54], ["M9", 30.0, 78.54], ["M9", 30.0, 84.54], ["M9", 78.0, 72.54], ["M9", 78.0, 78.54], ["M9", 78.0, 84.54],
  ["M9", 126.0, 72.54], ["M9", 126.0, 78.54], ["M9", 126.0, 84.54], ["M9", 174.0, 72.54], ["M9", 174.0, 78.54], ["M9", 174.0, 84.54],
  ["M9", 222.0, 72.54], ["M9", 222.0, 78.54], ["M9", 222.0, 84.54], ["M9", 270.0, 72.54], ["M9", 270.0, 78.54], ["M9", 270.0, 84.54],
  ["M9", 318.0, 72.54], ["M9", 318.0, 78.54], ["M9", 318.0, 84.54], ["M9", 366.0, 72.54], ["M9", 366.0, 78.54], ["M9", 366.0, 84.54],
  ["M9", 414.0, 72.54], ["M9", 414.0, 78.54], ["M9", 414.0, 84.54], ["M9", 462.0, 72.54], ["M9", 462.0, 78.54], ["M9", 462.0, 84.54],
  ["M9", 510.0, 72.54], ["M9", 510.0, 78.54], ["M9", 510.0, 84.54], ["M9", 558.0, 72.54], ["M9", 558.0, 78.54], ["M9", 558.0, 84.54],
  ["M9", 606.0, 72.54], ["M9", 606.0, 78.54], ["M9", 606.0, 84.54], ["M9", 654.0, 72.54], ["M9", 654.0, 78.54], ["M9", 654.0, 84.54],
  ["M9", 702.0, 72.54], ["M9", 702.0, 78.54], ["M9", 702.0, 84.54],
  ["M9", 30.0, 120.54], ["M9", 30.0, 126.54], ["M9", 30.0, 132.54], ["M9", 78.0, 120.54], ["M9", 78.0, 126.54], ["M9", 78.0, 132.54],
  ["M9", 126.0, 120.54], ["M9", 126.0, 126.54], ["M9", 126.0, 132.54], ["M9", 174.0, 120.54], ["M9", 174.0, 126.54], ["M9", 174.0, 132.54],
  ["M9", 222.0, 120.54], ["M9", 222.0, 126.54], ["M9", 222.0, 132.54], ["M9", 270.0, 120.54], ["M9", 270.0, 126.54], ["M9", 270.0, 132.54],
  ["M9", 318.0, 120.54], ["M9", 318.0, 126.54], ["M9", 318.0, 132.54], ["M9", 366.0, 120.54], ["M9", 366.0, 126.54], ["M9", 366.0, 132.54],
  ["M9", 414.0, 120.54], ["M9", 414.0, 126.54], ["M9", 414.0, 132.54], ["M9", 462.0, 120.54], ["M9", 462.0, 126.54], ["M9", 462.0, 132.54],
  ["M9", 510.0, 120.54], ["M9", 510.0, 126.54], ["M9", 510.0, 132.54], ["M9", 558.0, 120.54], ["M9", 558.0, 126.54], ["M9", 558.0, 132.54],
  ["M9", 606.0, 120.54], ["M9", 606.0, 126.54], ["M9", 606.0, 132.54], ["M9", 654.0, 120.54], ["M9", 654.0, 126.54], ["M9", 654.0, 132.54],
  ["M9", 702.0, 120.54], ["M9", 702.0, 126.54], ["M9", 702.0, 132.54],
  ["M9", 30.0, 168.54], ["M9", 30.0, 174.54], ["M9", 30.0, 180.54], ["M9", 78.0, 168.54], ["M9", 78.0, 174.54], ["M9", 78.0, 180.54],
  ["M9", 126.0, 168.54], ["M9", 126.0, 174.54], ["M9", 126.0, 180.54], ["M9", 174.0, 168.54], ["M9", 174.0, 174.54], ["M9", 174.0, 180.54],
  ["M9", 222.0, 168.54], ["M9", 222.0, 174.54], ["M9", 222.0, 180.54], ["M9", 270.0, 168.54], ["M9", 270.0, 174.54], ["M9", 270.0, 180.54],
  ["M9", 318.0, 168.54], ["M9", 318.0, 174.54], ["M9", 318.0, 180.54], ["M9", 366.0, 168.54], ["M9", 366.0, 174.54], ["M9", 366.0, 180.54],
  ["M9", 414.0, 168.54], ["M9", 414.0, 174.54], ["M9", 414.0, 180.54], ["M9", 462.0, 168.54], ["M9", 462.0, 174.54], ["M9", 462.0, 180.54],
  ["M9", 510.0, 168.54], ["M9", 510.0, 174.54], ["M9", 510.0, 180.54], ["M9", 558.0, 168.54], ["M9", 558.0, 174.54], ["M9", 558.0, 180.54],
  ["M9", 606.0, 168.54], ["M9", 606.0, 174.54], ["M9", 606.0, 180.54], ["M9", 654.0, 168.54], ["M9", 654.0, 174.54], ["M9", 654.0, 180.54],
  ["M9", 702.0, 168.54], ["M9", 702.0, 174.54], ["M9", 702.0, 180.54],
  ["M9", 30.0, 216.54], ["M9", 30.0, 222.54], ["M9", 30.0, 228.54], ["M9", 78.0, 216.54], ["M9", 78.0, 222.54], ["M9", 78.0, 228.54],
  ["M9", 126.0, 216.54], ["M9", 126.0, 222.54], ["M9", 126.0, 228.54], ["M9", 174.0, 216.54], ["M9", 174.0, 222.54], ["M9", 174.0, 228.54],
  ["M9", 222.0, 216.54], ["M9", 222.0, 222.54], ["M9", 222.0, 228.54], ["M9", 270.0, 216.54], ["M9", 270.0, 222.54], ["M9", 270.0, 228.54],
  ["M9", 318.0, 216.54], ["M9", 318.0, 222.54], ["M9", 318.0, 228.54], ["M9", 366.0, 216.54], ["M9", 366.0, 222.54], ["M9", 366.0, 228.54],
  ["M9", 414.0, 216.54], ["M9", 414.0, 222.54], ["M9", 414.0, 228.54], ["M9", 462.0, 216.54], ["M9", 462.0, 222.54], ["M9", 462.0, 228.54],
  ["M9", 510.0, 216.54], ["M9", 510.0, 222.54], ["M9", 510.0, 228.54], ["M9", 558.0, 216.54], ["M9", 558.0, 222.54], ["M9", 558.0, 228.54],
  ["M9", 606.0, 216.54], ["M9", 606.0, 222.54], ["M9", 606.0, 228.54], ["M9", 654.0, 216.54], ["M9", 654.0, 222.54], ["M9", 654.0, 228.54],
  ["M9", 702.0, 216.54], ["M9", 702.0, 222.54], ["M9", 702.0, 228.54],
  ["M9", 30.0, 264.54], ["M9", 30.0, 270.54], ["M9", 30.0, 276.54], ["M9", 78.0, 264.54], ["M9", 78.0, 270.54], ["M9", 78.0, 276.54],
  ["M9", 126.0, 264.54], ["M9", 126.0, 270.54], ["M9", 126.0, 276.54], ["M9", 174.0, 264.54], ["M9", 174.0, 270.54], ["M9", 174.0, 276.54],
  ["M9", 222.0, 264.54], ["M9", 222.0, 270.54], ["M9", 222.0, 276.54], ["M9", 270.0, 264.54], ["M9", 270.0, 270.54], ["M9", 270.0, 276.54],
  ["M9", 318.0, 264.54], ["M9", 318.0, 270.54], ["M9", 318.0, 276.54], ["M9", 366.0, 264.54], ["M9", 366.0, 270.54], ["M9", 366.0, 276.54],
  ["M9", 414.0, 264.54], ["M9", 414.0, 270.54], ["M9", 414.0, 276.54], ["M9", 462.0, 264.54], ["M9", 462.0, 270.54], ["M9", 462.0, 276.54],
  ["M9", 510.0, 264.54], ["M9", 510.0, 270.54], ["M9", 510.0, 276.54], ["M9", 558.0, 264.54], ["M9", 558.0, 270.54], ["M9", 558.0, 276.54],
  ["M9", 606.0, 264.54], ["M9", 606.0, 270.54], ["M9", 606.0, 276.54], ["M9", 654.0, 264.54], ["M9", 654.0, 270.54], ["M9", 654.0, 276.54],
  ["M9", 702.0, 264.54], ["M9", 702.0, 270.54], ["M9", 702.0, 276.54],
  ["M9", 30.0, 312.54], ["M9", 30.0, 318.54], ["M9", 30.0, 324.54], ["M9", 78.0, 312.54], ["M9", 78.0, 318.54], ["M9", 78.0, 324.54],
  ["M9", 126.0, 312.54], ["M9", 126.0, 318.54], ["M9", 126.0, 324.54], ["M9", 174.0, 312.54], ["M9", 174.0, 318.54], ["M9", 174.0, 324.54],
  ["M9", 222.0, 312.54], ["M9", 222.0, 318.54], ["M9", 222.0, 324.54], ["M9", 270.0, 312.54], ["M9", 270.0, 318.54], ["M9", 270.0, 324.54],
  ["M9", 318.0, 312.54], ["M9", 318.0, 318.54], ["M9", 318.0, 324.54], ["M9", 366.0, 312.54], ["M9", 366.0, 318.54], ["M9", 366.0, 324.54],
  ["M9", 414.0, 312.54], ["M9", 414.0, 318.54], ["M9", 414.0, 324.54], ["M9", 462.0, 312.54], ["M9", 462.0, 318.54], ["M9", 462.0, 324.54],
  ["M9", 510.0, 312.54], ["M9", 510.0, 318.54], ["M9", 510.0, 324.54], ["M9", 558.0, 312.54], ["M9", 558.0, 318.54], ["M9", 558.0, 324.54],
  ["M9", 606.0, 312.54], ["M9", 606.0, 318.54], ["M9", 606.0, 324.54], ["M9", 654.0, 312.54], ["M9", 654.0, 318.54], ["M9", 654.0, 324.54],
  ["M9", 702.0, 312.54], ["M9", 702.0, 318.54], ["M9", 702.0, 324.54],
  ["M9", 30.0, 360.54], ["M9", 30.0, 366.54], ["M9", 30.0, 372.54], ["M9", 78.0, 360.54], ["M9", 78.0, 366.54], ["M9", 78.0, 372.54],
  ["M9", 126.0, 360.54], ["M9", 126.0, 366.54], ["M9", 126.0, 372.54], ["M9", 174.0, 360.54], ["M9", 174.0, 366.54], ["M9", 174.0, 372.54],
  ["M9", 222.0, 360.54], ["M9", 222.0, 366.54], ["M9", 222.0, 372.54], ["M9", 270.0, 360.54], ["M9", 270.0, 366.54], ["M9", 270.0, 372.54],
  ["M9", 318.0, 360.54], ["M9", 318.0, 366.54], ["M9", 318.0, 372.54], ["M9", 366.0, 360.54], ["M9", 366.0, 366.54], ["M9", 366.0, 372.54],
  ["M9", 414.0, 360.54], ["M9", 414.0, 366.54], ["M9", 414.0, 372.54], ["M9", 462.0, 360.54], ["M9", 462.0, 366.54], ["M9", 462.0, 372.54],
  ["M9", 510.0, 360.54], ["M9", 510.0, 366.54], ["M9", 510.0, 372.54], ["M9", 558.0, 360.54], ["M9", 558.0, 366.54], ["M9", 558.0, 372.54],
  ["M9", 606.0, 360.54], ["M9", 606.0, 366.54], ["M9", 606.0, 372.54], ["M9", 654.0, 360.54], ["M9", 654.0, 366.54], ["M9", 654.0, 372.54],
  ["M9", 702.0, 360.54], ["M9", 702.0, 366.54], ["M9", 702.0, 372.54],
  ["M9", 30.0, 408.54], ["M9", 30.0, 414.54], ["M9", 30.0, 420.54], ["M9", 78.0, 408.54], ["M9", 78.0, 414.54], ["M9", 78.0, 420.54],
  ["M9", 126.0, 408.54], ["M9", 126.0, 414.54], ["M9", 126.0, 420.54], ["M9", 174.0, 408.54], ["M9", 174.0, 414.54], ["M9", 174.0, 420.54],
  ["M9", 222.0, 408.54], ["M9", 222.0, 414.54], ["M9", 222.0, 420.54], ["M9", 270.0, 408.54], ["M9", 270.0, 414.54], ["M9", 270.0, 420.54],
  ["M9", 318.0, 408.54], ["M9", 318.0, 414.54], ["M9", 318.0, 420.54], ["M9", 366.0, 408.54], ["M9", 366.0, 414.54], ["M9", 366.0, 420.54],
  ["M9", 414.0, 408.54], ["M9", 414.0, 414.54], ["M9", 414.0, 420.54], ["M9", 462.0, 408.54], ["M9", 462.0, 414.54], ["M9", 462.0, 420.54],
  ["M9", 510.0, 408.54], ["M9", 510.0, 414.54], ["M9", 510.0, 420.54], ["M9", 558.0, 408.54], ["M9", 558.0, 414.54], ["M9", 558.0, 420.54],
  ["M9", 606.0, 408.54], ["M9", 606.0, 414.54], ["M9", 606.0, 420.54], ["M9", 654.0, 408.54], ["M9", 654.0, 414.54], ["M9", 654.0, 420.54],
  ["M9", 702.0, 408.54], ["M9", 702.0, 414.54], ["M9", 702.0, 420.54],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# ----------------------------------------------------------------------------
# Structure: reserved read bits and unused AHB-Lite inputs
# ----------------------------------------------------------------------------
# No register reaches bits 27 to 29 or 31 of the read data: ID holds 0 there
# (0x47C00030) and every other register is 24 bits wide or less.
[[allow]]
what   = "constant_output"
names  = ["hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "reserved bits read 0 (Goshenite-COR interface specification, section 3.2): ID is 0x47C00030, whose bits 31 and 29 to 27 are 0, and every other register has at most 24 bits, so these read-data flops are tied to 0"

[[allow]]
what   = "unread_input"
names  = ["haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]",
          "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "the slave decodes haddr[13:0] only (Goshenite-COR interface specification, sections 2.1 and 3.1); the upper address bits belong to the system decoder that drives hsel"

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock"]
reason = "hburst, hprot and hmastlock are ignored by the slave (Goshenite-COR interface specification, section 2.1); every transfer is judged by htrans, hsize and the address alone (section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "IDLE and BUSY transfers get the same answer, and so do NONSEQ and SEQ (Goshenite-COR interface specification, section 3.1); in the AHB-Lite encoding the two pairs differ in htrans[1] alone"

# ----------------------------------------------------------------------------
# Crossings: resets
# ----------------------------------------------------------------------------
# Both resets are asserted asynchronously at the pins, so they are named here,
# although the SDC times them against their clocks. Each is released through
# cor_reset_sync, two flops of its own domain whose second stage also takes
# the pin. In shift those flops take scan data, hence modes = ["func"].

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.*"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through a two-flop reset synchronizer in core_clk (Goshenite-COR specification, section 6.2; Goshenite-COR interface specification, section 1.2): u_core_reset, a cor_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_fab_reset.*"]
modes  = ["func"]
reason = "hresetn is asserted asynchronously and released through a two-flop reset synchronizer in fab_clk (Goshenite-COR specification, section 6.2; Goshenite-COR interface specification, section 1.2): u_fab_reset, a cor_reset_sync"

# Two groups of flops take a reset pin straight into their synchronous
# reset, as the interface asks. Assertion can catch them within the setup
# window, so a flop may resolve one edge late. Taken on the reason alone.
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb.*"]
modes  = ["func"]
reason = "the AHB-Lite bus interface (address phase capture, hreadyout, hresp) is reset by hresetn directly, sampled on hclk (Goshenite-COR interface specification, section 1.2); the bus master releases hresetn on an hclk edge, and a flop that assertion catches late is cleared one edge later while the bus is idle in reset"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_out_fifo.slot_valid[*]_reg"]
modes  = ["func"]
reason = "m_axis_tvalid is low from the first edge of a core reset (Goshenite-COR interface specification, section 1.2), so the pin clears the output slots' two valid bits directly, and the ring pointers take only the synchronized reset; an assertion inside the setup window may clear one valid bit an edge after the other, and m_axis_tvalid then shows 0 or the next word in order, never a word out of order (Goshenite-COR interface specification, section 3.6); the synchronized reset holds both low from then on"

# ----------------------------------------------------------------------------
# Crossings: reset link between the domains
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_link.request_reg", "u_core_link.ack_reg", "u_fab_link.request_reg", "u_fab_link.ack_reg"]
reason = "each domain's reset is synchronized into the other, and neither side uses a crossing again until both have left reset (Goshenite-COR specification, section 6.2; Goshenite-COR interface specification, section 1.2): cor_link's request and acknowledge levels each cross through a two-flop cor_sync of the peer's clock"

# ----------------------------------------------------------------------------
# Crossings: configuration transfer (fabric to core)
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_handshake.request_reg", "u_cfg_handshake.ack_reg"]
reason = "COMMIT sends the registers to the core by a request and acknowledge handshake (Goshenite-COR interface specification, section 3.3; Goshenite-COR specification, section 5.2): the request and acknowledge toggles of cor_cfg_handshake each cross through a two-flop cor_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_handshake.hold[*]_reg"]
to     = ["u_cfg_handshake.core_config[*]_reg"]
reason = "the copy in flight is held in the fabric from the COMMIT write until the acknowledge returns, since later register writes do not change it and a COMMIT waits for the previous broadcast (Goshenite-COR interface specification, sections 3.1 and 3.3); the core loads it through a clock gate enabled by take, which follows from the synchronized request"

# ----------------------------------------------------------------------------
# Crossings: table write FIFO (fabric to core)
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_table_fifo.write_gray[*]_reg", "u_table_fifo.read_gray[*]_reg"]
reason = "Gray-coded pointers of the 8-entry asynchronous table write FIFO (Goshenite-COR specification, sections 5.1 and 9; Goshenite-COR interface specification, section 3.1), each bit through a two-flop cor_sync of the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_table_fifo.g_entry[*].word[*]_reg"]
to     = ["u_loader.cfg_addr[*]_reg", "u_loader.cfg_data[*]_reg", "u_loader.cfg_valid_reg"]
reason = "FIFO words of the 8-entry asynchronous table write FIFO (Goshenite-COR specification, section 5.1): the loader takes the head entry only on a pop, and the pop and the read pointer that selects the entry follow from the synchronized Gray write pointer; an entry is written on the fabric edge that moves its pointer, two core flops before the core can see it, and stays until the read pointer passes it"

# ----------------------------------------------------------------------------
# Crossings: status and overrun count (core to fabric)
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["table_lock_q_reg"]
reason = "TABLE_LOCK: status bits from the core domain are synchronized into fab_clk and lag the core by up to four hclk cycles (Goshenite-COR interface specification, section 3.2); the OR of the sequencer's and the spine's lock flops is registered in core_clk and crosses through the two-flop cor_sync u_status_sync.u_sync_table_lock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_loader.config_valid_reg"]
reason = "CFG_VALID: status bits from the core domain are synchronized into fab_clk and lag the core by up to four hclk cycles (Goshenite-COR interface specification, section 3.2), here through the two-flop cor_sync u_status_sync.u_sync_config_valid"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sequencer.overrun_gray[*]_reg", "u_sequencer.overrun_count[7]_reg"]
reason = "OVERRUNS, the count of ignored frame syncs (Goshenite-COR interface specification, sections 2.3 and 3.2), crosses as an 8-bit Gray count, each bit through a two-flop cor_sync, and is decoded in the fabric; between resets one bit changes per step; a core reset clears several bits at one edge, at which the core's link request also rises, and the fabric holds OVERRUNS at 0 from the first cycle in which core_down can show that request until the link is back, while the Gray bits take one stage more than the request (u_status_sync.gray_held), so a read returns the old count or 0; the Gray count's top bit equals the binary count's, so synthesis kept one flop, overrun_count[7], for both"
