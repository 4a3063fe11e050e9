# ============================================================================
# goshenite_cor.mk : correlator top sources and stage scripts
# ============================================================================

# The partitions are black boxes here and come in as hardened views.
goshenite_cor_RTL              := $(TOP_RTL)
goshenite_cor_BLACKBOXES       := cor_rx
goshenite_cor_PARAMETERS       :=
goshenite_cor_PERIOD_PS        := 1000
goshenite_cor_FLOORPLAN        := flow/floorplan_top.tcl
goshenite_cor_FLOORPLAN_INPUTS := $(BUILD)/cor_rx/cor_rx.lef $(foreach process,SS FF TT,$(BUILD)/cor_rx/cor_rx_$(process).lib)
goshenite_cor_PDN              := flow/pdn_top.tcl
goshenite_cor_IMAGE_LEFS       := $(BUILD)/cor_rx/cor_rx.lef
