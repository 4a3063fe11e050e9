# ============================================================================
# cor_rx.mk : receiver partition sources and stage scripts
# ============================================================================

cor_rx_RTL              := $(PARTITION_RTL)
cor_rx_BLACKBOXES       :=
cor_rx_PARAMETERS       := $(if $(LANES),LANES=$(LANES))
cor_rx_PERIOD_PS        := 1000
cor_rx_FLOORPLAN        := flow/floorplan.tcl
cor_rx_FLOORPLAN_INPUTS :=
cor_rx_PDN              := flow/pdn.tcl
cor_rx_IMAGE_LEFS       :=
