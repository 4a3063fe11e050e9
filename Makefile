# ============================================================================
# Makefile : implementation flow, test cases and lint
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Tools and settings
# ----------------------------------------------------------------------------
THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD     := build
KIT       := $(BUILD)/kit
STAMPS    := $(BUILD)/stamps
YOSYS     ?= yosys
OPENROAD  ?= openroad
VERILATOR ?= verilator
PYTHON    ?= /usr/bin/python3
SIGNOFF   ?= signoff

export TMPDIR    := /tmp
export FLOW_HOME

DESIGNS := cor_rx goshenite_cor

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The SRAM models stay out of synthesis, which reads the macros' Liberty.
COMMON_RTL    := $(sort $(wildcard rtl/common/*.sv)) rtl/sram/cor_sram_128x64.sv rtl/sram/cor_sram_256x32.sv
PARTITION_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/partition/*.sv))
TOP_RTL       := $(PARTITION_RTL) $(sort $(wildcard rtl/top/*.sv))
SRAM_MODELS   := rtl/sram/fakeram7_128x64.sv rtl/sram/fakeram7_256x32.sv
CELL_MODELS   := $(sort $(wildcard tb/cells/*.sv))

include flow/config/cor_rx.mk flow/config/goshenite_cor.mk

.PHONY: all kit cases lint clean-kit
all: place-cor_rx place-goshenite_cor

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
kit: $(KIT)/.done

$(KIT)/.done: $(STAMPS)/kit
	$(read_stamps)
	bash flow/setup.sh $(KIT)
	touch $@

$(STAMPS)/kit: FORCE
	@bash flow/stamp.sh $@ flow/setup.sh

clean-kit:
	rm -rf $(KIT)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Placement and routing depend on the thread count, so each design's stages
# run at a pinned count: the partition at THREADS, the top at 4, which
# leaves cores to a sign-off run beside it, and the top's detailed route,
# which scales with threads, at 8.
goshenite_cor_THREADS          ?= 4
goshenite_cor_8_droute_THREADS ?= 8

# Each recipe stamps its files again as it starts (flow/stamp.sh --read)
read_stamps = bash flow/stamp.sh --read $(filter-out $(STAMPS)/handoff_from,$(filter $(STAMPS)/%,$^))

# run_openroad DESIGN SCRIPT LOG
define run_openroad
	$(read_stamps)
	mkdir -p $(BUILD)/$(1)/logs
	DESIGN=$(1) KIT=$(KIT) OUT=$(BUILD)/$(1) THREADS=$(or $($(1)_$(3)_THREADS),$($(1)_THREADS),$(THREADS)) \
	  OPENROAD=$(OPENROAD) $(OPENROAD) -no_init -no_splash -exit $(2) 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log
endef


# Each stage depends on a content stamp of its sources and on the
# checkpoint before it, so new file dates alone rerun nothing.
define design_stages
$(STAMPS)/$(1)_synth: FORCE
	@bash flow/stamp.sh $$@ $$($(1)_RTL) flow/synth.tcl flow/config/$(1).mk

$(STAMPS)/$(1)_floorplan: FORCE
	@bash flow/stamp.sh $$@ $$($(1)_FLOORPLAN) flow/load.tcl flow/config/$(1).tcl constraints/$(1).func.sdc flow/scan_swap.tcl flow/scan_common.tcl

$(STAMPS)/$(1)_pdn: FORCE
	@bash flow/stamp.sh $$@ $$($(1)_PDN) flow/load.tcl flow/config/$(1).tcl

$(STAMPS)/$(1)_gplace: FORCE
	@bash flow/stamp.sh $$@ flow/global_place.tcl flow/load.tcl flow/config/$(1).tcl flow/scan_stitch.tcl flow/scan_common.tcl

$(STAMPS)/$(1)_place: FORCE
	@bash flow/stamp.sh $$@ flow/detail_place.tcl flow/load.tcl flow/config/$(1).tcl flow/layout_picture.py

$(BUILD)/$(1)/1_synth.v: $(STAMPS)/$(1)_synth $(KIT)/.done
	$$(read_stamps)
	mkdir -p $(BUILD)/$(1)/logs
	DESIGN=$(1) KIT=$(KIT) OUT=$(BUILD)/$(1) CLOCK_PERIOD_PS=$$($(1)_PERIOD_PS) \
	  RTL_FILES="$$($(1)_RTL)" BLACKBOXES="$$($(1)_BLACKBOXES)" PARAMETERS="$$($(1)_PARAMETERS)" \
	  SYNTH_ARGS="$$($(1)_SYNTH_ARGS)" $(YOSYS) -q -l $(BUILD)/$(1)/logs/1_synth.log -c flow/synth.tcl > /dev/null
	cat $(BUILD)/$(1)/reports/synth_count.txt
	echo "$$$$(date '+%Y-%m-%d %H:%M') $(1) synth $$$$(tr -s ' \n' '  ' < $(BUILD)/$(1)/reports/synth_count.txt)" >> $(BUILD)/flow_notes.txt

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v $(STAMPS)/$(1)_floorplan $$($(1)_FLOORPLAN_INPUTS)
	$$(call run_openroad,$(1),$$($(1)_FLOORPLAN),2_floorplan)

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/2_floorplan.odb $(STAMPS)/$(1)_pdn
	$$(call run_openroad,$(1),$$($(1)_PDN),3_pdn)

$(BUILD)/$(1)/4_gplace.odb: $(BUILD)/$(1)/3_pdn.odb $(STAMPS)/$(1)_gplace
	$$(call run_openroad,$(1),flow/global_place.tcl,4_gplace)

$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/4_gplace.odb $(STAMPS)/$(1)_place
	$$(call run_openroad,$(1),flow/detail_place.tcl,5_place)
	$(PYTHON) flow/layout_picture.py $(BUILD)/$(1)/5_place.def $(BUILD)/$(1)/images/5_place.png $(KIT) $$($(1)_IMAGE_LEFS)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) gplace-$(1) place-$(1) check-floorplan-$(1) early-$(1) clean-$(1)
synth-$(1):     $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1):       $(BUILD)/$(1)/3_pdn.odb
gplace-$(1):    $(BUILD)/$(1)/4_gplace.odb
place-$(1):     $(BUILD)/$(1)/5_place.odb

# The floorplan targets, on the latest placed database or on ODB=...; a
# missing database fails the check rather than rebuilding it
check-floorplan-$(1):
	DESIGN=$(1) KIT=$(KIT) OUT=$(BUILD)/$(1) THREADS=$(THREADS) \
	  CHECK_ODB=$$(or $$(ODB),$$(if $$(wildcard $(BUILD)/$(1)/5_place.odb),$(BUILD)/$(1)/5_place.odb,$(BUILD)/$(1)/4_gplace.odb)) \
	  $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

# Sign-off's early checks, once its configuration exists
early-$(1):
	test -f signoff/$(1).toml
	$(SIGNOFF) run signoff/$(1).toml --early $$(or $$(ODB),$(BUILD)/$(1)/4_gplace.odb) --out $(BUILD)/signoff_early_$(1)

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(foreach design,$(DESIGNS),$(eval $(call design_stages,$(design))))

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
# A design's own tree script, if any, is D_CTS and its further inputs
# D_CTS_INPUTS; the partition uses flow/cts.tcl, which sources the scripts
# in D_CTS_SCRIPTS. D_DROUTE names a detailed route script of its own,
# which runs flow/route_detail.tcl.
cor_rx_CTS_SCRIPTS := flow/scan_en_tree.tcl flow/clock_common.tcl

# The top mends hold at global route with table-sized delay cells, since the
# resizer's hold repair rerouted after every move it weighed (D_GROUTE names
# a design's own global route script, D_GROUTE_INPUTS the files it sources).
goshenite_cor_GROUTE        := flow/route_global_top.tcl
goshenite_cor_GROUTE_INPUTS := flow/eco_slew.tcl flow/hold_cells.tcl flow/vt_swap.tcl

define route_stages
$(STAMPS)/$(1)_cts: FORCE
	@bash flow/stamp.sh $$@ $$(or $$($(1)_CTS),flow/cts.tcl) flow/post_cts.tcl flow/load.tcl flow/config/$(1).tcl constraints/$(1).func.sdc $$($(1)_CTS_SCRIPTS)

$(STAMPS)/$(1)_groute: FORCE
	@bash flow/stamp.sh $$@ $$(or $$($(1)_GROUTE),flow/route_global.tcl) flow/post_cts.tcl flow/load.tcl flow/config/$(1).tcl $$($(1)_GROUTE_INPUTS)

$(STAMPS)/$(1)_droute: FORCE
	@bash flow/stamp.sh $$@ flow/route_detail.tcl flow/post_cts.tcl flow/load.tcl flow/config/$(1).tcl $$($(1)_DROUTE)

$(BUILD)/$(1)/6_cts.odb: $(BUILD)/$(1)/5_place.odb $(STAMPS)/$(1)_cts $$($(1)_CTS_INPUTS)
	$$(call run_openroad,$(1),$$(or $$($(1)_CTS),flow/cts.tcl),6_cts)

$(BUILD)/$(1)/7_groute.odb: $(BUILD)/$(1)/6_cts.odb $(STAMPS)/$(1)_groute
	$$(call run_openroad,$(1),$$(or $$($(1)_GROUTE),flow/route_global.tcl),7_groute)

$(BUILD)/$(1)/8_droute.odb: $(BUILD)/$(1)/7_groute.odb $(STAMPS)/$(1)_droute
	$$(call run_openroad,$(1),$$(or $$($(1)_DROUTE),flow/route_detail.tcl),8_droute)

.PHONY: cts-$(1) groute-$(1) droute-$(1)
cts-$(1):    $(BUILD)/$(1)/6_cts.odb
groute-$(1): $(BUILD)/$(1)/7_groute.odb
droute-$(1): $(BUILD)/$(1)/8_droute.odb
endef

$(foreach design,$(DESIGNS),$(eval $(call route_stages,$(design))))

# ----------------------------------------------------------------------------
# ECO, final database and layout
# ----------------------------------------------------------------------------
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# The final stage starts from the ECO, or from the routed database with
# FINAL_SOURCE=8_droute. D_ECO names a design's own ECO script, which
# replaces flow/eco.tcl. The top's threshold swaps worsened both its setup
# and hold in R16, so its ECO adds cells on the routed database instead.
FINAL_SOURCE ?= 9_eco
cor_rx_FINAL_SOURCE        := $(if $(filter 9_eco,$(FINAL_SOURCE)),9_hold,$(FINAL_SOURCE))
goshenite_cor_FINAL_SOURCE := $(if $(filter 9_eco,$(FINAL_SOURCE)),9_slew,$(FINAL_SOURCE))
goshenite_cor_ECO          := flow/eco_top.tcl
goshenite_cor_ECO_INPUTS   := flow/hold_cells.tcl flow/eco_route_session.tcl flow/eco_common.tcl flow/clock_balance.tcl

# The top's ECO routes at 3 threads, with propagated clocks on the
# partition views of its tree stages
goshenite_cor_9_eco_THREADS ?= 3
$(BUILD)/goshenite_cor/9_eco.odb: private export CLOCKED_VIEWS := 1

# The top's slew round on the ECO's routed database (flow/eco_top_slew.tcl),
# between the ECO and the final stage. It reads the same views as the ECO.
goshenite_cor_9_slew_THREADS ?= 8
$(STAMPS)/goshenite_cor_slew: FORCE
	@bash flow/stamp.sh $@ flow/eco_top_slew.tcl flow/eco_route_session.tcl flow/eco_common.tcl flow/eco_slew.tcl \
	  flow/eco_access.tcl flow/post_cts.tcl flow/load.tcl flow/hold_cells.tcl flow/vt_swap.tcl flow/config/goshenite_cor.tcl

$(BUILD)/goshenite_cor/9_slew.odb: private export CLOCKED_VIEWS := 1
$(BUILD)/goshenite_cor/9_slew.odb: $(BUILD)/goshenite_cor/9_eco.odb $(STAMPS)/goshenite_cor_slew
	$(call run_openroad,goshenite_cor,flow/eco_top_slew.tcl,9_slew)

.PHONY: slew-goshenite_cor
slew-goshenite_cor: $(BUILD)/goshenite_cor/9_slew.odb

# The partition's skew rounds on the ECO's routed database
# (flow/eco_skew.tcl), and the hold pass of the ECO (flow/eco.tcl from
# 9_skew to 9_hold) on their result, ahead of the final stage
$(STAMPS)/cor_rx_skew: FORCE
	@bash flow/stamp.sh $@ flow/eco_skew.tcl flow/eco_route_session.tcl flow/eco_common.tcl flow/clock_common.tcl \
	  flow/eco_access.tcl flow/post_cts.tcl flow/load.tcl flow/config/cor_rx.tcl

$(BUILD)/cor_rx/9_skew.odb: $(BUILD)/cor_rx/9_eco.odb $(STAMPS)/cor_rx_skew
	$(call run_openroad,cor_rx,flow/eco_skew.tcl,9_skew)

$(BUILD)/cor_rx/9_hold.odb: private export ECO_FROM := 9_skew
$(BUILD)/cor_rx/9_hold.odb: private export ECO_TO   := 9_hold
$(BUILD)/cor_rx/9_hold.odb: private export ECO_NAME := hold
$(BUILD)/cor_rx/9_hold.odb: $(BUILD)/cor_rx/9_skew.odb $(STAMPS)/cor_rx_eco
	$(call run_openroad,cor_rx,flow/eco.tcl,9_hold)

.PHONY: skew-cor_rx hold-cor_rx
skew-cor_rx: $(BUILD)/cor_rx/9_skew.odb
hold-cor_rx: $(BUILD)/cor_rx/9_hold.odb

define final_stages
$(STAMPS)/$(1)_eco: FORCE
	@bash flow/stamp.sh $$@ $$(or $$($(1)_ECO),flow/eco.tcl) flow/eco_slew.tcl flow/eco_clock_slew.tcl flow/eco_route.tcl flow/eco_access.tcl flow/eco_pass.tcl flow/vt_swap.tcl flow/post_cts.tcl flow/load.tcl flow/config/$(1).tcl $$($(1)_ECO_INPUTS)

$(STAMPS)/$(1)_final: FORCE
	@bash flow/stamp.sh $$@ flow/final.tcl flow/post_cts.tcl flow/load.tcl flow/config/$(1).tcl

$(STAMPS)/$(1)_gds: FORCE
	@bash flow/stamp.sh $$@ flow/gds.py

$(BUILD)/$(1)/9_eco.odb: $(BUILD)/$(1)/8_droute.odb $(STAMPS)/$(1)_eco
	$$(call run_openroad,$(1),$$(or $$($(1)_ECO),flow/eco.tcl),9_eco)

$(BUILD)/$(1)/10_final.odb: private export FINAL_SOURCE = $$($(1)_FINAL_SOURCE)
$(BUILD)/$(1)/10_final.odb: $(BUILD)/$(1)/$$($(1)_FINAL_SOURCE).odb $(STAMPS)/$(1)_final
	$$(call run_openroad,$(1),flow/final.tcl,10_final)

$(BUILD)/$(1)/10_final.gds: $(BUILD)/$(1)/10_final.odb $(STAMPS)/$(1)_gds
	$$(read_stamps)
	$(KLAYOUT_PYTHON) flow/gds.py --def $(BUILD)/$(1)/10_final.def --top $(1) \
	  --tech $(KIT)/klayout/asap7.lyt --views $(BUILD)/$(1)/10_final.views --out $$@ \
	  2>&1 | tee $(BUILD)/$(1)/logs/10_gds.log

.PHONY: eco-$(1) final-$(1) gds-$(1) eco-access-bad-$(1)
eco-$(1):   $(BUILD)/$(1)/9_eco.odb
final-$(1): $(BUILD)/$(1)/10_final.odb
gds-$(1):   $(BUILD)/$(1)/10_final.gds

# Failure demonstration: a cell put against a scan flop's SE side, in the
# routed database or ODB=..., must fail the ECO's pin access check.
eco-access-bad-$(1):
	CHECK_ODB=$$(or $$(ODB),$(BUILD)/$(1)/8_droute.odb) $(OPENROAD) -no_init -no_splash -exit flow/eco_access_bad.tcl
endef

$(foreach design,$(DESIGNS),$(eval $(call final_stages,$(design))))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# One session for each corner, so that no view takes another's delays.
ABSTRACT_PROCESSES := SS FF TT

$(STAMPS)/cor_rx_abstract: FORCE
	@bash flow/stamp.sh $@ flow/abstract.tcl flow/finish_model.tcl flow/finish_model.py flow/load.tcl constraints/cor_rx.func.sdc

$(BUILD)/cor_rx/cor_rx_%.lib: $(BUILD)/cor_rx/10_final.odb $(STAMPS)/cor_rx_abstract
	$(read_stamps)
	mkdir -p $(BUILD)/cor_rx/logs
	DESIGN=cor_rx KIT=$(KIT) OUT=$(BUILD)/cor_rx THREADS=$(THREADS) VIEW_PROCESS=$* PYTHON=$(PYTHON) \
	  $(OPENROAD) -no_init -no_splash -exit flow/abstract.tcl 2>&1 | tee $(BUILD)/cor_rx/logs/abstract_$*.log

$(BUILD)/cor_rx/cor_rx.lef: $(BUILD)/cor_rx/cor_rx_SS.lib

.PHONY: abstract-cor_rx
abstract-cor_rx: $(BUILD)/cor_rx/cor_rx.lef $(foreach process,$(ABSTRACT_PROCESSES),$(BUILD)/cor_rx/cor_rx_$(process).lib)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each level's final database and views go to build/handoff/<design>/,
# from make's own builds. HANDOFF_FROM_<design> can name another folder
# that holds a level's 10_final files instead. Such a folder is only read,
# so the partition's views must already stand in it.
HANDOFF                    := $(BUILD)/handoff
HANDOFF_FROM_cor_rx        ?= $(BUILD)/cor_rx
HANDOFF_FROM_goshenite_cor ?= $(BUILD)/goshenite_cor
HANDOFF_PROCESSES          := SS TT FF
HANDOFF_MODES              := func shift
HANDOFF_PARTITION_VIEWS    := $(HANDOFF_FROM_cor_rx)/cor_rx.lef \
                              $(foreach process,$(HANDOFF_PROCESSES),$(HANDOFF_FROM_cor_rx)/cor_rx_$(process).lib)

# A new source folder copies everything again
$(STAMPS)/handoff_from: FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(HANDOFF_FROM_cor_rx)) $(abspath $(HANDOFF_FROM_goshenite_cor))" | cmp -s - $@ || \
	  echo "$(abspath $(HANDOFF_FROM_cor_rx)) $(abspath $(HANDOFF_FROM_goshenite_cor))" > $@

$(STAMPS)/handoff_views: FORCE
	@bash flow/stamp.sh $@ flow/abstract_top.tcl flow/finish_model.tcl flow/finish_model.py flow/mode_sdc.tcl flow/gate_liberty.tcl flow/load.tcl \
	  flow/config/cor_rx.tcl flow/config/goshenite_cor.tcl $(wildcard constraints/*.sdc)

# Each mode's SDC is read alone at each corner on the level's own views,
# the kit's Liberty of that corner and the macros' views, one session each
# (flow/handoff_timing.tcl). Any message while reading or linking, a net
# without parasitics or a missing file fails the session.
HANDOFF_SESSIONS                 := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_PROCESSES)))
HANDOFF_MACRO_LIBS_cor_rx        := $(KIT)/lib/fakeram7_128x64.lib $(KIT)/lib/fakeram7_256x32.lib
HANDOFF_MACRO_LIBS_goshenite_cor := $(HANDOFF)/cor_rx/cor_rx_%PROCESS%.lib

$(STAMPS)/handoff_timing: FORCE
	@bash flow/stamp.sh $@ flow/handoff_timing.tcl flow/gate_liberty.tcl

# run_handoff DESIGN SCRIPT LOG SETTINGS
define run_handoff
	$(read_stamps)
	mkdir -p $(HANDOFF)/logs
	DESIGN=$(1) KIT=$(KIT) OUT=$(HANDOFF)/logs/$(1) THREADS=$(THREADS) VIEW_SOURCE=$(HANDOFF_FROM_$(1)) VIEWS=$(HANDOFF)/$(1) \
	  PARTITION_VIEWS=$(HANDOFF_FROM_cor_rx) PYTHON=$(PYTHON) $(4) \
	  $(OPENROAD) -no_init -no_splash -exit $(2) 2>&1 | tee $(HANDOFF)/logs/$(3).log
endef

# Partition views, as the abstract target writes them
$(HANDOFF)/cor_rx/cor_rx_%.lib: $(HANDOFF_FROM_cor_rx)/cor_rx_%.lib $(STAMPS)/handoff_from
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cor_rx/cor_rx.lef: $(HANDOFF_FROM_cor_rx)/cor_rx.lef $(STAMPS)/handoff_from
	mkdir -p $(@D)
	cp $< $@

# Top views, one session a corner
$(HANDOFF)/goshenite_cor/goshenite_cor_%.lib: $(HANDOFF_FROM_goshenite_cor)/10_final.odb $(HANDOFF_PARTITION_VIEWS) \
                                              $(STAMPS)/handoff_views $(STAMPS)/handoff_from
	$(call run_handoff,goshenite_cor,flow/abstract_top.tcl,goshenite_cor_views_$*,VIEW_PROCESS=$*)

$(HANDOFF)/goshenite_cor/goshenite_cor.lef: $(HANDOFF)/goshenite_cor/goshenite_cor_SS.lib

# handoff_level DESIGN
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $$(HANDOFF_FROM_$(1))/10_final.gds $(STAMPS)/handoff_from
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $$(HANDOFF_FROM_$(1))/10_final.odb $(STAMPS)/handoff_from
	mkdir -p $$(@D)
	cp $$(HANDOFF_FROM_$(1))/10_final.v $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $$(HANDOFF_FROM_$(1))/10_final.odb $(STAMPS)/handoff_from
	mkdir -p $$(@D)
	cp $$(HANDOFF_FROM_$(1))/10_final_$$*.spef $$@

# An SDC for each mode and corner, <design>.<mode>_<corner>.sdc, one
# session each (flow/mode_sdc.tcl)
$(HANDOFF)/$(1)/$(1).%.sdc: $$(HANDOFF_FROM_$(1))/10_final.odb $(HANDOFF_PARTITION_VIEWS) \
                            $(STAMPS)/handoff_views $(STAMPS)/handoff_from
	$$(call run_handoff,$(1),flow/mode_sdc.tcl,$(1)_sdc_$$*,SDC_MODE=$$(word 1,$$(subst _, ,$$*)) VIEW_PROCESS=$$(word 2,$$(subst _, ,$$*)))

# Timing of each mode and corner, a row each
$(HANDOFF)/logs/$(1)_timing_%.row: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).%.sdc \
                                   $$(foreach process,$(HANDOFF_PROCESSES),$(HANDOFF)/$(1)/$(1)_$$(process).spef \
                                     $$(subst %PROCESS%,$$(process),$$(HANDOFF_MACRO_LIBS_$(1)))) $(STAMPS)/handoff_timing
	$$(read_stamps)
	DESIGN=$(1) KIT=$(KIT) VIEWS=$(HANDOFF)/$(1) MACRO_LIBS="$$(HANDOFF_MACRO_LIBS_$(1))" ROW=$$@ \
	  SDC_MODE=$$(word 1,$$(subst _, ,$$*)) VIEW_PROCESS=$$(word 2,$$(subst _, ,$$*)) \
	  sta -no_init -no_splash -threads $(THREADS) -exit flow/handoff_timing.tcl 2>&1 | tee $(HANDOFF)/logs/$(1)_timing_$$*.log

$(HANDOFF)/$(1)/timing.txt: $$(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF)/logs/$(1)_timing_$$(session).row)
	{ printf '%-6s %-6s %9s  %-52s %9s  %-52s %s\n' mode corner setup_ps "setup endpoint" hold_ps "hold endpoint" \
	    "clock pins unclocked"; \
	  cat $$^; } > $$@

HANDOFF_FILES_$(1) := $(1).gds $(1).lef $(1).v \
                      $$(foreach process,$(HANDOFF_PROCESSES),$(1)_$$(process).lib $(1)_$$(process).spef) \
                      $$(foreach session,$(HANDOFF_SESSIONS),$(1).$$(session).sdc) timing.txt

$(HANDOFF)/$(1)/manifest.txt: $$(addprefix $(HANDOFF)/$(1)/,$$(HANDOFF_FILES_$(1)))
	{ echo "# $(1) hand-off views written by make handoff from $$(abspath $$(HANDOFF_FROM_$(1)))"; \
	  cd $$(@D) && sha256sum $$(HANDOFF_FILES_$(1)); } > $$@.part
	mv $$@.part $$@
endef

$(foreach design,$(DESIGNS),$(eval $(call handoff_level,$(design))))

# Corner order of each level's timing models, on the hand-off views or on
# the views in MODEL_VIEWS=...
.PHONY: handoff check-models-cor_rx check-models-goshenite_cor
check-models-cor_rx check-models-goshenite_cor: check-models-%: $(if $(MODEL_VIEWS),,$(HANDOFF)/%/manifest.txt)
	$(PYTHON) checks/model_corners.py $(foreach process,SS TT FF,$(or $(MODEL_VIEWS),$(HANDOFF)/$*)/$*_$(process).lib)

handoff: check-models-cor_rx check-models-goshenite_cor
	@cat $(HANDOFF)/cor_rx/manifest.txt $(HANDOFF)/goshenite_cor/manifest.txt

# Pin order document from the final DEFs. The runs that built them are
# named on the command line (TOP_RUN=R18 RX_RUN=R13), since the document
# names them.
.PHONY: pin-order
pin-order:
	$(if $(and $(TOP_RUN),$(RX_RUN)),,$(error pin-order: name the runs, as in TOP_RUN=R18 RX_RUN=R13))
	$(PYTHON) flow/pin_order.py --out doc/pin_order.rst \
	  --top-def $(HANDOFF_FROM_goshenite_cor)/10_final.def --top-run $(TOP_RUN) \
	  --partition-def $(HANDOFF_FROM_cor_rx)/10_final.def --partition-run $(RX_RUN)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The flush simulates the netlist of the placed database (or ODB=...) with
# cell models read from the kit's typical Liberty. The clock gate and the
# SRAMs have models of their own, and the top takes the partition's netlist.
SCAN_CELLS  := $(BUILD)/scan/asap7_cells.v
SCAN_MODELS := $(CELL_MODELS) $(SRAM_MODELS)
SCAN_BLOCKS_cor_rx        :=
SCAN_BLOCKS_goshenite_cor := $(BUILD)/cor_rx/scan/cor_rx.v

$(BUILD)/cor_rx/scan/cor_rx.v: $(BUILD)/cor_rx/5_place.odb
	DESIGN=cor_rx CHECK_ODB=$< NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit flow/scan_netlist.tcl

$(SCAN_CELLS): $(KIT)/.done
	mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $$(ls $(KIT)/lib/asap7sc7p5t_*_TT_nldm_*.lib | tr '\n' ' '); write_verilog -noattr $@"

define scan_targets
.PHONY: scan-netlist-$(1) scan-check-$(1) scan-flush-broken-$(1) scan-moved-si-$(1)
scan-netlist-$(1):
	DESIGN=$(1) CHECK_ODB=$$(or $$(ODB),$(BUILD)/$(1)/5_place.odb) NETLIST=$(BUILD)/$(1)/scan/$(1).v \
	  $(OPENROAD) -no_init -no_splash -exit flow/scan_netlist.tcl

scan-check-$(1): scan-netlist-$(1) $(SCAN_CELLS) $$(SCAN_BLOCKS_$(1))
	THREADS=$(THREADS) VERILATOR=$(VERILATOR) PYTHON=$(PYTHON) \
	  bash tb/scan/scan_flush.sh $(1) $(BUILD)/$(1)/scan/flush $(SCAN_CELLS) \
	  $(BUILD)/$(1)/scan/$(1).v $$(SCAN_BLOCKS_$(1)) -- $(SCAN_MODELS)

# Failure demonstrations: one link cut in the netlist must fail the flush,
# and one SI moved in the database must fail the floorplan check.
scan-flush-broken-$(1): scan-netlist-$(1) $(SCAN_CELLS) $$(SCAN_BLOCKS_$(1))
	$(PYTHON) tb/scan/scan_chains.py --top $(1) --netlist $(BUILD)/$(1)/scan/$(1).v $$(SCAN_BLOCKS_$(1)) \
	  --chains /dev/null --dut /dev/null --break-chain 1 --broken-netlist $(BUILD)/$(1)/scan/broken/$(1).v
	! THREADS=$(THREADS) VERILATOR=$(VERILATOR) PYTHON=$(PYTHON) \
	  bash tb/scan/scan_flush.sh $(1) $(BUILD)/$(1)/scan/broken $(SCAN_CELLS) \
	  $(BUILD)/$(1)/scan/broken/$(1).v $$(SCAN_BLOCKS_$(1)) -- $(SCAN_MODELS)
	grep -q "^SCAN FAIL chain 1:" $(BUILD)/$(1)/scan/broken/flush.log
	@echo "scan-flush-broken-$(1): the cut chain failed the flush as it must"

scan-moved-si-$(1):
	DESIGN=$(1) CHECK_ODB=$$(or $$(ODB),$(BUILD)/$(1)/5_place.odb) BAD_ODB=$(BUILD)/$(1)/scan/moved_si.odb \
	  $(OPENROAD) -no_init -no_splash -exit flow/scan_move_si.tcl
	! $(MAKE) --no-print-directory check-floorplan-$(1) ODB=$(BUILD)/$(1)/scan/moved_si.odb > $(BUILD)/$(1)/scan/moved_si.log 2>&1
	grep "VIOLATION\|scan chains" $(BUILD)/$(1)/scan/moved_si.log | head -8
	grep -q "feeds 2 scan inputs" $(BUILD)/$(1)/scan/moved_si.log
	@echo "scan-moved-si-$(1): the moved SI failed the floorplan check as it must"
endef

$(foreach design,$(DESIGNS),$(eval $(call scan_targets,$(design))))

.PHONY: scan-pipe-tie-goshenite_cor
scan-pipe-tie-goshenite_cor:
	DESIGN=goshenite_cor CHECK_ODB=$(or $(ODB),$(BUILD)/goshenite_cor/5_place.odb) BAD_ODB=$(BUILD)/goshenite_cor/scan/pipe_tie.odb \
	  $(OPENROAD) -no_init -no_splash -exit flow/scan_pipe_tie.tcl
	! $(MAKE) --no-print-directory check-floorplan-goshenite_cor ODB=$(BUILD)/goshenite_cor/scan/pipe_tie.odb > $(BUILD)/goshenite_cor/scan/pipe_tie.log 2>&1
	grep "VIOLATION\|scan chains" $(BUILD)/goshenite_cor/scan/pipe_tie.log | head -8
	grep -q "SE of the pipeline flop is not tied low" $(BUILD)/goshenite_cor/scan/pipe_tie.log
	@echo "scan-pipe-tie-goshenite_cor: the untied pipeline flop failed the floorplan check as it must"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Four independent parts, run side by side: the model and its cases, the
# function checks of each level, and the partition through global placement
# with the floorplan check and sign-off's early checks on both levels.
CI_CORES := 4

.PHONY: ci ci-model ci-function-cor_rx ci-function-goshenite_cor ci-layout FORCE
ci:
	$(MAKE) -j 4 ci-model ci-function-cor_rx ci-function-goshenite_cor ci-layout

ci-model:
	$(PYTHON) model/test_model.py
	rm -rf $(BUILD)/cases_check
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases_check
	diff -r -x README.rst tests/cases $(BUILD)/cases_check

ci-function-cor_rx ci-function-goshenite_cor:
	$(SIGNOFF) run signoff/$(@:ci-function-%=%).toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/signoff/$@
	$(PYTHON) checks/conditions.py $(@:ci-function-%=%) --jobs $(CI_CORES) --out $(BUILD)/checks/ci_conditions_$(@:ci-function-%=%)
	$(if $(filter ci-function-goshenite_cor,$@),$(MAKE) check-skewed-sampling)

ci-layout: gplace-cor_rx synth-goshenite_cor
	$(MAKE) check-floorplan-cor_rx ODB=$(BUILD)/cor_rx/4_gplace.odb
	$(SIGNOFF) run signoff/cor_rx.toml --early $(BUILD)/cor_rx/4_gplace.odb -j $(CI_CORES) --out $(BUILD)/signoff/ci_early_cor_rx
	$(SIGNOFF) run signoff/goshenite_cor.toml --early $(BUILD)/goshenite_cor/1_synth.v -j $(CI_CORES) --out $(BUILD)/signoff/ci_early_goshenite_cor

FORCE:

# ----------------------------------------------------------------------------
# Test cases and lint
# ----------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py

# Unused signals, parameters and deliberately open output pins are left to
# review; every other warning stops the target.
LINT_FLAGS := --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY

lint:
	$(VERILATOR) $(LINT_FLAGS) --top-module cor_rx $(PARTITION_RTL) $(SRAM_MODELS) $(CELL_MODELS)
	$(VERILATOR) $(LINT_FLAGS) --top-module goshenite_cor $(TOP_RTL) $(SRAM_MODELS) $(CELL_MODELS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from the checkout to GDS, the sign-off command on each, then
# the project's own checks. The partition's run comes first, since the
# top's levels check reads it. A level that fails stops make: use make -k
# to run the rest all the same. With make -j3 the partition's sign-off
# runs beside the top's build, and the checks that read only sources run
# beside the partition's build; the layout and flat checks wait for the
# final databases.
.PHONY: signoff signoff-cor_rx signoff-goshenite_cor

# SIGNOFF_THREADS sets the sign-off command's jobs alone, so that a run of
# the command at another width rebuilds no stage. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_FLAGS   ?=

signoff: signoff-goshenite_cor checks scan-checks check-ir-map

# The IR map of the final top (flow/config/goshenite_cor.mk), the own
# check that stands in for the sign-off command's ir check while that
# check's row is open (signoff/pending); it fails on a drop over 2% with
# each partition's load spread over its pins. At the top's pinned count.
.PHONY: check-ir-map
check-ir-map: $(BUILD)/goshenite_cor/10_final.gds
	$(MAKE) ir-map-goshenite_cor IR_CHECKPOINT=10_final THREADS=$(goshenite_cor_THREADS)

# The scan flush through every chain of both final databases, a target of
# its own so that make -k signoff runs it after an open sign-off level
.PHONY: scan-checks
scan-checks: $(BUILD)/cor_rx/10_final.gds $(BUILD)/goshenite_cor/10_final.gds
	$(MAKE) scan-check-cor_rx ODB=$(BUILD)/cor_rx/10_final.odb
	$(MAKE) scan-check-goshenite_cor ODB=$(BUILD)/goshenite_cor/10_final.odb

signoff-cor_rx: gds-cor_rx abstract-cor_rx
	$(SIGNOFF) run signoff/cor_rx.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cor_rx

signoff-goshenite_cor: signoff-cor_rx gds-goshenite_cor
	$(SIGNOFF) run signoff/goshenite_cor.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/goshenite_cor

# Latency and throughput: both benches on the RTL and on the synthesized and
# final netlists of each level, and the canceller latency on the RTL. The
# top's run reads the partition's views from build/cor_rx.
.PHONY: latency-throughput
latency-throughput: check-cancel-latency
	$(SIGNOFF) run signoff/cor_rx.toml --only bench,gatesim -j 2 --out $(BUILD)/signoff/latency_cor_rx
	$(SIGNOFF) run signoff/goshenite_cor.toml --only bench,gatesim -j 2 --out $(BUILD)/signoff/latency_goshenite_cor

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Targets that sign-off does not measure. Each prints one line ending in
# PASS or FAIL and stops make on a miss. The inputs default to the flow's
# own checkpoints and can be named on the command line (RX_ODB=...).
CHECKS       := $(BUILD)/checks
CHECK_KIT    ?= $(KIT)
RX_ODB       ?= $(BUILD)/cor_rx/10_final.odb
RX_SPEF      ?= $(BUILD)/cor_rx/10_final_SS.spef
RX_PLACED    ?= $(BUILD)/cor_rx/5_place.odb
RX_CTS       ?= $(BUILD)/cor_rx/6_cts.odb
RX_SYNTH     ?= $(BUILD)/cor_rx/1_synth.v
TOP_ODB      ?= $(BUILD)/goshenite_cor/10_final.odb
TOP_SYNTH    ?= $(BUILD)/goshenite_cor/1_synth.v
CHECK_THREADS ?= 4
CHECK_JOBS    ?= 3

# run_check SCRIPT ENVIRONMENT
define run_check
$(2) $(OPENROAD) -no_init -no_splash -exit checks/$(1)
endef

.PHONY: checks checks-layout checks-flat check-reset-x-cor_rx check-reset-x-goshenite_cor \
        check-conditions-cor_rx check-conditions-goshenite_cor check-mutant-proofs \
        check-clock-tree check-utilization check-slvt-share check-withdrawn-macro \
        check-channels-cor_rx check-channels-goshenite_cor check-flat-timing-slow check-flat-timing-fast \
        check-cancel-latency check-skewed-sampling checks-bad-inputs checks-conditions-bad \
        check-skewed-sampling-bad

checks: check-reset-x-cor_rx check-reset-x-goshenite_cor check-conditions-cor_rx check-conditions-goshenite_cor \
        check-mutant-proofs check-cancel-latency check-skewed-sampling checks-layout checks-flat
checks-layout: check-clock-tree check-utilization check-slvt-share check-withdrawn-macro \
               check-channels-cor_rx check-channels-goshenite_cor
checks-flat: check-flat-timing-slow check-flat-timing-fast

# With their default inputs, the layout and flat checks wait for the final
# databases of both levels, so that make -j (make signoff from an empty
# build folder) runs them after the builds. Inputs named on the command
# line are read as they are and build nothing.
ifeq ($(origin RX_ODB),file)
check-clock-tree check-utilization check-slvt-share check-withdrawn-macro check-channels-cor_rx \
check-flat-timing-slow check-flat-timing-fast: $(BUILD)/cor_rx/10_final.gds
endif
ifeq ($(origin TOP_ODB),file)
check-slvt-share check-withdrawn-macro check-channels-goshenite_cor \
check-flat-timing-slow check-flat-timing-fast: $(BUILD)/goshenite_cor/10_final.gds
endif

# Four-state reset simulation
check-reset-x-cor_rx check-reset-x-goshenite_cor:
	$(PYTHON) checks/reset_x.py $(@:check-reset-x-%=%) --out $(CHECKS)/reset_x_$(@:check-reset-x-%=%)

# Sign-off bench runs with the bound checks of the canceller's conditions
check-conditions-cor_rx check-conditions-goshenite_cor:
	$(PYTHON) checks/conditions.py $(@:check-conditions-%=%) --jobs $(CHECK_JOBS) --out $(CHECKS)/conditions_$(@:check-conditions-%=%)

# Proofs that two of the partition's mutants change no port
check-mutant-proofs:
	cd checks && sby -f -d $(abspath $(CHECKS))/issue_range_proof issue_range_proof.sby > /dev/null
	@echo "check-mutant-proofs: issue_range mutant, every valid token's range unchanged PASS"
	cd checks && sby -f -d $(abspath $(CHECKS))/write_strobe_proof write_strobe_proof.sby > /dev/null
	@echo "check-mutant-proofs: merge mutant, write strobe unchanged while a macro is enabled PASS"

# Canceller read to write-back latency on the RTL. The monitor is bound
# into cor_canceller, which the sign-off bench may not reach, so it runs
# beside the partition bench and never on a netlist.
check-cancel-latency:
	VERILATOR=$(VERILATOR) checks/cancel_latency.sh $(CHECKS)/cancel_latency $(CELL_MODELS) $(SRAM_MODELS) $(PARTITION_RTL)

# Top bench runs in which the flops of one stage take an asynchronous change
# one edge apart (the output slots at rst_n, the fabric's first stages of
# the overrun count and link request). The bench forces those flops, which
# the sign-off bench may not do, so these run on the RTL alone.
check-skewed-sampling:
	VERILATOR=$(VERILATOR) checks/skewed_sampling.sh $(CHECKS)/skewed_sampling $(CELL_MODELS) $(SRAM_MODELS) $(TOP_RTL)

# Partition layout
check-clock-tree:
	mkdir -p $(CHECKS)/clock_tree
	$(call run_check,clock_tree.tcl,DESIGN=cor_rx KIT=$(CHECK_KIT) OUT=$(CHECKS)/clock_tree THREADS=$(CHECK_THREADS) \
	  CHECK_ODB=$(RX_ODB) CHECK_SPEF=$(RX_SPEF))

check-utilization:
	$(call run_check,utilization.tcl,CHECK_ODB=$(RX_ODB))

check-slvt-share:
	$(call run_check,slvt_share.tcl,CHECK_ODB=$(RX_ODB))
	$(call run_check,slvt_share.tcl,CHECK_ODB=$(TOP_ODB))

check-withdrawn-macro:
	$(call run_check,withdrawn_macro.tcl,CHECK_FILE=$(RX_ODB))
	$(call run_check,withdrawn_macro.tcl,CHECK_FILE=$(RX_SYNTH))
	$(call run_check,withdrawn_macro.tcl,CHECK_FILE=$(TOP_SYNTH))

check-channels-cor_rx:
	$(call run_check,channels.tcl,CHECK_ODB=$(RX_ODB))

check-channels-goshenite_cor:
	$(call run_check,channels.tcl,CHECK_ODB=$(TOP_ODB))

# Flat timing on the final netlists and their extracted parasitics, one
# corner per session
FLAT_PROCESS_slow := SS
FLAT_PROCESS_fast := FF
check-flat-timing-slow check-flat-timing-fast:
	KIT=$(CHECK_KIT) OUT=$(CHECKS)/flat_timing CORNER=$(@:check-flat-timing-%=%) \
	  TOP_NETLIST=$(BUILD)/goshenite_cor/10_final.v \
	  TOP_SPEF=$(BUILD)/goshenite_cor/10_final_$(FLAT_PROCESS_$(@:check-flat-timing-%=%)).spef \
	  BLOCK_NETLIST=$(BUILD)/cor_rx/10_final.v \
	  BLOCK_SPEF=$(BUILD)/cor_rx/10_final_$(FLAT_PROCESS_$(@:check-flat-timing-%=%)).spef \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl

# Every check on an input that it must reject. The target passes only when
# each of them fails.
BAD := $(CHECKS)/bad_inputs

checks-bad-inputs: checks-conditions-bad check-ir-map-bad check-register-names-bad check-handoff-timing-bad \
                   check-models-bad check-skewed-sampling-bad
	mkdir -p $(BAD)
	! $(PYTHON) checks/reset_x.py cor_rx --skip-reset --out $(BAD)/reset_x
	! $(call run_check,clock_tree.tcl,DESIGN=cor_rx KIT=$(CHECK_KIT) OUT=$(BAD)/clock_tree THREADS=$(CHECK_THREADS) \
	  CHECK_ODB=$(RX_PLACED))
	$(call run_check,bad_inputs.tcl,DESIGN=cor_rx KIT=$(CHECK_KIT) OUT=$(BAD)/skew THREADS=$(CHECK_THREADS) \
	  BAD_KIND=skew BAD_SOURCE=$(RX_CTS) BAD_COPY=$(BAD)/skew.odb)
	! $(call run_check,clock_tree.tcl,DESIGN=cor_rx KIT=$(CHECK_KIT) OUT=$(BAD)/clock_tree_skew THREADS=$(CHECK_THREADS) \
	  CHECK_ODB=$(BAD)/skew.odb)
	! $(call run_check,utilization.tcl,CHECK_ODB=$(RX_PLACED))
	$(call run_check,bad_inputs.tcl,BAD_KIND=slvt BAD_SOURCE=$(RX_ODB) BAD_COPY=$(BAD)/slvt.odb)
	! $(call run_check,slvt_share.tcl,CHECK_ODB=$(BAD)/slvt.odb)
	sed '0,/fakeram7_128x64 /s//fakeram7_256x64 /' $(RX_SYNTH) > $(BAD)/withdrawn.v
	! $(call run_check,withdrawn_macro.tcl,CHECK_FILE=$(BAD)/withdrawn.v)
	$(call run_check,bad_inputs.tcl,BAD_KIND=spine BAD_SOURCE=$(TOP_ODB) BAD_COPY=$(BAD)/spine.odb)
	! $(call run_check,channels.tcl,CHECK_ODB=$(BAD)/spine.odb)
	! KIT=$(CHECK_KIT) OUT=$(BAD)/flat_timing CORNER=slow TOP_NETLIST=$(BAD)/missing.v TOP_SPEF=none \
	  BLOCK_NETLIST=$(BAD)/missing.v BLOCK_SPEF=$(RX_SPEF) \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl
	sed 's/token_valid\[4\] && token_plane\[4\]/token_valid[5] \&\& token_plane[5]/' \
	  rtl/partition/cor_canceller.sv > $(BAD)/cor_canceller.sv
	! VERILATOR=$(VERILATOR) checks/cancel_latency.sh $(BAD)/cancel_latency $(CELL_MODELS) $(SRAM_MODELS) \
	  $(filter-out rtl/partition/cor_canceller.sv,$(PARTITION_RTL)) $(BAD)/cor_canceller.sv
	! KIT=$(CHECK_KIT) OUT=$(BAD)/flat_reference CORNER=slow TOP_NETLIST=$(BUILD)/goshenite_cor/10_final.v TOP_SPEF=none \
	  BLOCK_NETLIST=$(BUILD)/cor_rx/10_final.v BLOCK_SPEF=$(RX_SPEF) BLOCK_CLOCK=smp_valid \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl > $(BAD)/flat_reference.log 2>&1
	grep "^flat_timing" $(BAD)/flat_reference.log
	grep -q "port delays count from u_rx[0-7]/" $(BAD)/flat_reference.log
	@echo "checks-bad-inputs: every check failed on its bad input"

# The IR map's solve on the final top's grid with each partition drawing
# three times its load, which must exceed the top's 2%. Reads the grid
# netlists that check-ir-map wrote.
IR_REPORTS := $(BUILD)/goshenite_cor/reports
.PHONY: check-ir-map-bad
check-ir-map-bad:
	rm -rf $(BAD)/ir_map && mkdir -p $(BAD)/ir_map
	cp $(IR_REPORTS)/ir_grid_VDD.sp $(IR_REPORTS)/ir_grid_VSS.sp $(BAD)/ir_map/
	awk '$$1 ~ /^u_rx[0-7]$$/ { $$6 = 3 * $$6 } { print }' $(IR_REPORTS)/ir_blocks.txt > $(BAD)/ir_map/ir_blocks.txt
	! $(PYTHON) flow/ir_map.py $(BAD)/ir_map > $(BAD)/ir_map.log
	grep "^ir_map: VDD.*over the limit" $(BAD)/ir_map.log
	@echo "check-ir-map-bad: the IR map failed with three times the partitions' load"

# The top's synthesis without its -nordff, whose read port register of the
# output slots has no RTL name, must stop at synthesis's name check
.PHONY: check-register-names-bad
check-register-names-bad: $(KIT)/.done
	rm -rf $(BAD)/register_names && mkdir -p $(BAD)/register_names
	! DESIGN=goshenite_cor KIT=$(KIT) OUT=$(BAD)/register_names CLOCK_PERIOD_PS=$(goshenite_cor_PERIOD_PS) \
	  RTL_FILES="$(goshenite_cor_RTL)" BLACKBOXES="$(goshenite_cor_BLACKBOXES)" PARAMETERS="$(goshenite_cor_PARAMETERS)" \
	  SYNTH_ARGS= $(YOSYS) -q -l $(BAD)/register_names/1_synth.log -c flow/synth.tcl > /dev/null 2>&1
	grep -F 'ERROR: Assertion failed: selection is not empty: t:$$_*FF*_ n:$$* %i' $(BAD)/register_names/1_synth.log
	@echo "check-register-names-bad: synthesis stopped on a register without an RTL name"

# The hand-off timing on the partition's hand-off views, once without the
# SS parasitics and once with one net cut from them
HANDOFF_BAD        := $(BAD)/handoff_timing
HANDOFF_TIMING_BAD  = DESIGN=cor_rx KIT=$(KIT) VIEWS=$(HANDOFF_BAD) MACRO_LIBS="$(HANDOFF_MACRO_LIBS_cor_rx)" \
                      ROW=$(HANDOFF_BAD)/row SDC_MODE=func VIEW_PROCESS=SS \
                      sta -no_init -no_splash -threads $(CHECK_THREADS) -exit flow/handoff_timing.tcl

.PHONY: check-handoff-timing-bad
check-handoff-timing-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp $(HANDOFF)/cor_rx/cor_rx.v $(HANDOFF)/cor_rx/cor_rx.func_SS.sdc $(HANDOFF_BAD)/
	! $(HANDOFF_TIMING_BAD) > $(HANDOFF_BAD)/missing.log 2>&1
	grep "^handoff_timing.*cor_rx_SS.spef is missing FAIL" $(HANDOFF_BAD)/missing.log
	awk '/^\*D_NET/ && !cut { skip = 1 } skip && /^\*END/ { skip = 0; cut = 1; next } !skip' \
	  $(HANDOFF)/cor_rx/cor_rx_SS.spef > $(HANDOFF_BAD)/cor_rx_SS.spef
	! $(HANDOFF_TIMING_BAD) > $(HANDOFF_BAD)/cut.log 2>&1
	grep "^handoff_timing.*no parasitics on 1 driven nets" $(HANDOFF_BAD)/cut.log
	@echo "check-handoff-timing-bad: the hand-off timing failed without its SPEF and with a net cut from it"
# The top's RTL of release 1.2 (commit 61bef2a), which has all three faults
# that the skewed sampling runs look for, must fail each of them.
SKEW_BAD_COMMIT := 61bef2a

.PHONY: check-skewed-sampling-bad
check-skewed-sampling-bad:
	rm -rf $(BAD)/skewed_rtl && mkdir -p $(BAD)/skewed_rtl
	git archive $(SKEW_BAD_COMMIT) rtl/top | tar -x -C $(BAD)/skewed_rtl
	! VERILATOR=$(VERILATOR) checks/skewed_sampling.sh $(BAD)/skewed_sampling $(CELL_MODELS) $(SRAM_MODELS) \
	  $(PARTITION_RTL) $(BAD)/skewed_rtl/rtl/top/*.sv > $(BAD)/skewed_sampling.log
	cat $(BAD)/skewed_sampling.log
	test $$(grep -c "BENCH FAIL.* FAIL$$" $(BAD)/skewed_sampling.log) -eq 3
	@echo "check-skewed-sampling-bad: the release 1.2 top failed all three runs as it must"

# Copies of the partition's timing models, the FF one with the first value
# of its first output cell_rise table raised by 1,000 ps, which must fail
# the corner order
.PHONY: check-models-bad
check-models-bad: $(foreach process,SS TT FF,$(BUILD)/cor_rx/cor_rx_$(process).lib)
	rm -rf $(BAD)/models && mkdir -p $(BAD)/models
	cp $(BUILD)/cor_rx/cor_rx_SS.lib $(BUILD)/cor_rx/cor_rx_TT.lib $(BAD)/models/
	awk '/cell_rise\(template/ && !done { armed = 1 } armed && /values\("/ { sub(/values\("/, "values(\"1"); armed = 0; done = 1 } { print }' \
	  $(BUILD)/cor_rx/cor_rx_FF.lib > $(BAD)/models/cor_rx_FF.lib
	! $(PYTHON) checks/model_corners.py $(foreach process,SS TT FF,$(BAD)/models/cor_rx_$(process).lib) > $(BAD)/models.log
	grep "cell_rise at .*: FF .* above TT" $(BAD)/models.log
	@echo "check-models-bad: the raised FF value failed the model check"

# Bench copies with one fault each for a cycle, each of which its own
# check must catch
checks-conditions-bad:
	mkdir -p $(BAD)
	! $(PYTHON) checks/conditions.py cor_rx --bad --jobs $(CHECK_JOBS) --out $(BAD)/conditions_cor_rx
	! $(PYTHON) checks/conditions.py goshenite_cor --bad --jobs $(CHECK_JOBS) --out $(BAD)/conditions_goshenite_cor
	@echo "checks-conditions-bad: every bad input was caught by its own check"
