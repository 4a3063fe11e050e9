# ============================================================================
# goshenite_cor.mk : correlator top sources and stage scripts
# ============================================================================

# The partitions are black boxes here and come in as hardened views.
goshenite_cor_RTL              := $(TOP_RTL)
goshenite_cor_BLACKBOXES       := cor_rx
goshenite_cor_PARAMETERS       :=
goshenite_cor_PERIOD_PS        := 1000

# Without -nordff, memory mapping folds read_slot into the output slots'
# read port and splits a copy of it back out under a private name, which
# then drives m_axis_tdata. The partition's netlist is the same either way.
goshenite_cor_SYNTH_ARGS       := -nordff

goshenite_cor_FLOORPLAN        := flow/floorplan_top.tcl
goshenite_cor_FLOORPLAN_INPUTS := $(BUILD)/cor_rx/cor_rx.lef $(foreach process,SS FF TT,$(BUILD)/cor_rx/cor_rx_$(process).lib)
goshenite_cor_PDN              := flow/pdn_top.tcl
goshenite_cor_IMAGE_LEFS       := $(BUILD)/cor_rx/cor_rx.lef

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
goshenite_cor_CTS        := flow/cts_top.tcl
goshenite_cor_CTS_SCRIPTS := flow/clock_balance.tcl
goshenite_cor_CTS_INPUTS := $(foreach process,SS FF TT,$(BUILD)/goshenite_cor/views/cor_rx_$(process).lib)

# Partition clock latency by process, for views written with ideal clocks:
# the routed partition's tree at SS (386 to 399 ps), scaled to TT and FF by
# the kit's BUFx12 delays. The clock pin then loads like the tree's root
# buffer and its wire.
goshenite_cor_PARTITION_LATENCY_PS := SS:400 TT:290 FF:235
goshenite_cor_PARTITION_CLOCK_FF   := 3.0

$(STAMPS)/goshenite_cor_views: FORCE
	@bash flow/stamp.sh $@ flow/clocked_view.py flow/config/goshenite_cor.mk

$(BUILD)/goshenite_cor/views/cor_rx_%.lib: $(BUILD)/cor_rx/cor_rx_%.lib $(STAMPS)/goshenite_cor_views
	$(read_stamps)
	mkdir -p $(@D)
	$(PYTHON) flow/clocked_view.py $< $@ \
	  $(patsubst $*:%,%,$(filter $*:%,$(goshenite_cor_PARTITION_LATENCY_PS))) $(goshenite_cor_PARTITION_CLOCK_FF)

# Stages with propagated clocks read those views; private keeps the setting
# from the placement stages that make may run first.
$(foreach stage,6_cts 7_groute 8_droute,$(BUILD)/goshenite_cor/$(stage).odb): private export CLOCKED_VIEWS := 1

# ----------------------------------------------------------------------------
# Static drop and picture
# ----------------------------------------------------------------------------
# Static drop from the bump sites of the sign-off configuration, on the
# routed database or on IR_CHECKPOINT=...
.PHONY: ir-goshenite_cor ir-map-goshenite_cor picture-goshenite_cor
ir-goshenite_cor: $(BUILD)/goshenite_cor/$(or $(IR_CHECKPOINT),8_droute).odb
	mkdir -p $(BUILD)/goshenite_cor/logs
	DESIGN=goshenite_cor KIT=$(KIT) OUT=$(BUILD)/goshenite_cor THREADS=$(THREADS) IR_CHECKPOINT=$(or $(IR_CHECKPOINT),8_droute) \
	  $(OPENROAD) -no_init -no_splash -exit flow/ir_top.tcl 2>&1 | tee $(BUILD)/goshenite_cor/logs/ir.log

# The same analysis as a voltage map by layer, with each partition's load
# once at its terminal node, as the analysis attaches it, and once spread
# evenly over its M6 pins. Needs ngspice.
ir-map-goshenite_cor: $(BUILD)/goshenite_cor/$(or $(IR_CHECKPOINT),8_droute).odb
	mkdir -p $(BUILD)/goshenite_cor/logs
	DESIGN=goshenite_cor KIT=$(KIT) OUT=$(BUILD)/goshenite_cor THREADS=$(THREADS) IR_CHECKPOINT=$(or $(IR_CHECKPOINT),8_droute) \
	  $(OPENROAD) -no_init -no_splash -exit flow/ir_map.tcl 2>&1 | tee $(BUILD)/goshenite_cor/logs/ir_map.log
	$(PYTHON) flow/ir_map.py $(BUILD)/goshenite_cor/reports | tee -a $(BUILD)/goshenite_cor/logs/ir_map.log

picture-goshenite_cor: $(BUILD)/goshenite_cor/8_droute.odb
	$(PYTHON) flow/layout_picture.py $(BUILD)/goshenite_cor/8_droute.def $(BUILD)/goshenite_cor/images/8_droute.png $(KIT) $(goshenite_cor_IMAGE_LEFS)
