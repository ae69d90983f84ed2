# =============================================================================
# flow.mk  Synthesis and placement targets of parowan_ec
# =============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)

FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= $(PROJECT_DIR)/build/parowan_ec
FLOW_VIEWS   ?= $(PROJECT_DIR)/build/flow/views
FLOW_THREADS ?= 8
PYTHON_EXE   ?= python3
RTL_FILES    ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

include $(FLOW_DIR)/settings.mk
include $(FLOW_DIR)/closure.mk
include $(FLOW_DIR)/route.mk
PLACE_SETTINGS   := $(shell sed -n 's/^\([A-Z_]*\) *=.*/\1/p' $(FLOW_DIR)/settings.mk)
CLOSURE_SETTINGS := $(shell sed -n 's/^\([A-Z_]*\) *=.*/\1/p' $(FLOW_DIR)/closure.mk)
ROUTE_SETTINGS   := $(shell sed -n 's/^\([A-Z_]*\) *=.*/\1/p' $(FLOW_DIR)/route.mk)
FLOW_SETTINGS    := $(PLACE_SETTINGS) $(CLOSURE_SETTINGS) $(ROUTE_SETTINGS)

# =============================================================================
# Databases
# =============================================================================

SYNTH_NETLIST := $(FLOW_BUILD)/synth/parowan_ec.v
FLOW_RESULTS  := $(FLOW_BUILD)/pnr
FLOW_FINAL    := $(FLOW_BUILD)/final
FLOORPLAN_ODB := $(FLOW_RESULTS)/2_4_scan.odb
PLACED_ODB    := $(FLOW_RESULTS)/3_4_detail_place.odb

FLOW_SDC      := $(PROJECT_DIR)/constraints/func.sdc
SRAM_VIEWS    := $(FLOW_VIEWS)/patched/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                 $(FLOW_VIEWS)/patched/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
FLOW_COMMON   := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings.mk $(FLOW_SDC) $(FLOW_VIEWS)/views.list
CLOSURE_COMMON := $(FLOW_COMMON) $(FLOW_DIR)/closure.mk

# =============================================================================
# Content stamps
# =============================================================================

# A stage reruns only when the content of its inputs changes. Each stage's
# .inputs file holds the hashes of its inputs, and the values of the
# settings that it reads, so that a setting given on make's command line
# reruns it too. The file is rewritten only when its content differs, so
# make's dates then follow content.
flow_values = $(if $(findstring settings.mk,$(1)),$(foreach name,$(PLACE_SETTINGS),$(name)=$($(name)))) \
              $(if $(findstring closure.mk,$(1)),$(foreach name,$(CLOSURE_SETTINGS),$(name)=$($(name)))) \
              $(if $(findstring route.mk,$(1)),$(foreach name,$(ROUTE_SETTINGS),$(name)=$($(name))))

define flow_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	$(if $(strip $(call flow_values,$(1))),@echo '$(strip $(call flow_values,$(1)))' >> $@.new)
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_FINAL=$(FLOW_FINAL) \
           FLOW_SDC=$(FLOW_SDC) SYNTH_NETLIST=$(SYNTH_NETLIST) \
           ECO_RULES_ss=$(VIEWS_RULES_ss) ECO_RULES_ff=$(VIEWS_RULES_ff) \
           $(foreach name,$(FLOW_SETTINGS),$(name)="$($(name))")

define flow_stage
	@mkdir -p $(FLOW_RESULTS)/logs
	@start=$$(date +%s); \
	env $(FLOW_ENV) openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit \
	    $(FLOW_DIR)/$(2).tcl > $(FLOW_RESULTS)/logs/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_RESULTS)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_RESULTS)/logs/$(1).time
endef

.PHONY: flow-force
flow-force:

# =============================================================================
# Views
# =============================================================================

$(FLOW_VIEWS).inputs: flow-force
	$(call flow_stamp,$(FLOW_DIR)/setup.sh $(FLOW_DIR)/sram_abstract.py)

$(FLOW_VIEWS)/views.list: $(FLOW_VIEWS).inputs
	$(FLOW_DIR)/setup.sh $(FLOW_VIEWS)

$(SRAM_VIEWS): $(FLOW_VIEWS)/views.list

# =============================================================================
# Synthesis
# =============================================================================

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_BUILD=$(FLOW_BUILD) RTL_FILES="$(RTL_FILES)"

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(FLOW_BUILD)/synth/synth.inputs: flow-force | $(SRAM_VIEWS)
	$(call flow_stamp,$(RTL_FILES) $(FLOW_DIR)/config.mk $(FLOW_SDC) $(SRAM_VIEWS))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/synth.inputs
	@start=$$(date +%s); \
	$(ORFS) clean_synth > /dev/null && $(ORFS) synth > $(FLOW_BUILD)/synth/synth.log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/synth/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/synth/synth.time
	cp $(FLOW_BUILD)/orfs/results/sky130hd/parowan_ec/base/1_2_yosys.v $@
	cp $(FLOW_BUILD)/orfs/reports/sky130hd/parowan_ec/base/synth_stat.txt $(FLOW_BUILD)/synth/

# =============================================================================
# Floorplan
# =============================================================================

.PHONY: floorplan
floorplan: $(FLOORPLAN_ODB)

$(FLOW_RESULTS)/2_1_floorplan.inputs: flow-force | $(SYNTH_NETLIST)
	$(call flow_stamp,$(SYNTH_NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON))
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/2_1_floorplan.inputs
	$(call flow_stage,2_1_floorplan,floorplan)

$(FLOW_RESULTS)/2_2_tapcell.inputs: flow-force | $(FLOW_RESULTS)/2_1_floorplan.odb
	$(call flow_stamp,$(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_DIR)/tapcell.tcl $(FLOW_COMMON))
$(FLOW_RESULTS)/2_2_tapcell.odb: $(FLOW_RESULTS)/2_2_tapcell.inputs
	$(call flow_stage,2_2_tapcell,tapcell)

$(FLOW_RESULTS)/2_3_pdn.inputs: flow-force | $(FLOW_RESULTS)/2_2_tapcell.odb
	$(call flow_stamp,$(FLOW_RESULTS)/2_2_tapcell.odb $(FLOW_DIR)/pdn.tcl $(FLOW_COMMON))
$(FLOW_RESULTS)/2_3_pdn.odb: $(FLOW_RESULTS)/2_3_pdn.inputs
	$(call flow_stage,2_3_pdn,pdn)

$(FLOW_RESULTS)/2_4_scan.inputs: flow-force | $(FLOW_RESULTS)/2_3_pdn.odb
	$(call flow_stamp,$(FLOW_RESULTS)/2_3_pdn.odb $(FLOW_DIR)/scan.tcl $(FLOW_COMMON))
$(FLOW_RESULTS)/2_4_scan.odb: $(FLOW_RESULTS)/2_4_scan.inputs
	$(call flow_stage,2_4_scan,scan)

# =============================================================================
# Placement
# =============================================================================

.PHONY: place
place: $(PLACED_ODB)

$(FLOW_RESULTS)/3_1_global_place.inputs: flow-force | $(FLOW_RESULTS)/2_4_scan.odb
	$(call flow_stamp,$(FLOW_RESULTS)/2_4_scan.odb $(FLOW_DIR)/global_place.tcl $(FLOW_COMMON))
$(FLOW_RESULTS)/3_1_global_place.odb: $(FLOW_RESULTS)/3_1_global_place.inputs
	$(call flow_stage,3_1_global_place,global_place)

$(FLOW_RESULTS)/3_2_stitch.inputs: flow-force | $(FLOW_RESULTS)/3_1_global_place.odb
	$(call flow_stamp,$(FLOW_RESULTS)/3_1_global_place.odb $(FLOW_DIR)/stitch.tcl $(FLOW_COMMON))
$(FLOW_RESULTS)/3_2_stitch.odb: $(FLOW_RESULTS)/3_2_stitch.inputs
	$(call flow_stage,3_2_stitch,stitch)

$(FLOW_RESULTS)/3_3_resize.inputs: flow-force | $(FLOW_RESULTS)/3_2_stitch.odb
	$(call flow_stamp,$(FLOW_RESULTS)/3_2_stitch.odb $(FLOW_DIR)/resize.tcl $(FLOW_COMMON))
$(FLOW_RESULTS)/3_3_resize.odb: $(FLOW_RESULTS)/3_3_resize.inputs
	$(call flow_stage,3_3_resize,resize)

$(FLOW_RESULTS)/3_4_detail_place.inputs: flow-force | $(FLOW_RESULTS)/3_3_resize.odb
	$(call flow_stamp,$(FLOW_RESULTS)/3_3_resize.odb $(FLOW_DIR)/detail_place.tcl $(FLOW_COMMON))
$(FLOW_RESULTS)/3_4_detail_place.odb: $(FLOW_RESULTS)/3_4_detail_place.inputs
	$(call flow_stage,3_4_detail_place,detail_place)

# =============================================================================
# Clock tree
# =============================================================================

CTS_ODB := $(FLOW_RESULTS)/4_2_cts_repair.odb

.PHONY: cts
cts: $(CTS_ODB)

$(FLOW_RESULTS)/4_1_cts.inputs: flow-force | $(PLACED_ODB)
	$(call flow_stamp,$(PLACED_ODB) $(FLOW_DIR)/cts.tcl $(CLOSURE_COMMON))
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/4_1_cts.inputs
	$(call flow_stage,4_1_cts,cts)

$(FLOW_RESULTS)/4_2_cts_repair.inputs: flow-force | $(FLOW_RESULTS)/4_1_cts.odb
	$(call flow_stamp,$(FLOW_RESULTS)/4_1_cts.odb $(FLOW_DIR)/cts_repair.tcl $(CLOSURE_COMMON))
$(FLOW_RESULTS)/4_2_cts_repair.odb: $(FLOW_RESULTS)/4_2_cts_repair.inputs
	$(call flow_stage,4_2_cts_repair,cts_repair)

# =============================================================================
# Routing
# =============================================================================

GRT_ODB := $(FLOW_RESULTS)/5_1_global_route.odb

.PHONY: global-route
global-route: $(GRT_ODB)

$(FLOW_RESULTS)/5_1_global_route.inputs: flow-force | $(CTS_ODB)
	$(call flow_stamp,$(CTS_ODB) $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/rows.tcl $(CLOSURE_COMMON))
$(GRT_ODB): $(FLOW_RESULTS)/5_1_global_route.inputs
	$(call flow_stage,5_1_global_route,global_route)

DRT_ODB := $(FLOW_RESULTS)/5_2_detail_route.odb

.PHONY: detail-route
detail-route: $(DRT_ODB)

$(FLOW_RESULTS)/5_2_detail_route.inputs: flow-force | $(GRT_ODB)
	$(call flow_stamp,$(GRT_ODB) $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/rows.tcl $(CLOSURE_COMMON) $(FLOW_DIR)/route.mk)
$(DRT_ODB): $(FLOW_RESULTS)/5_2_detail_route.inputs
	$(call flow_stage,5_2_detail_route,detail_route)

# Repair on the routed database with extracted parasitics
ECO_ODB := $(FLOW_RESULTS)/5_3_eco.odb

.PHONY: eco
eco: $(ECO_ODB)

$(FLOW_RESULTS)/5_3_eco.inputs: flow-force | $(DRT_ODB)
	$(call flow_stamp,$(DRT_ODB) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_round.tcl \
	    $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco_repeaters.py $(FLOW_DIR)/cut_rc.tcl \
	    $(VIEWS_RULES_ss) $(VIEWS_RULES_ff) \
	    $(CLOSURE_COMMON) $(FLOW_DIR)/route.mk)
$(ECO_ODB): $(FLOW_RESULTS)/5_3_eco.inputs
	$(call flow_stage,5_3_eco,eco)

# =============================================================================
# Final database and GDS
# =============================================================================

FINAL_ODB := $(FLOW_FINAL)/parowan_ec.odb
FINAL_GDS := $(FLOW_FINAL)/parowan_ec.gds

.PHONY: final gds
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

$(FLOW_RESULTS)/6_final.inputs: flow-force | $(ECO_ODB)
	$(call flow_stamp,$(ECO_ODB) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/cut_rc.tcl $(CLOSURE_COMMON))
$(FINAL_ODB): $(FLOW_RESULTS)/6_final.inputs
	$(call flow_stage,6_final,final)

# The layout is streamed from the DEF with the cells' and the SRAM's GDS.
# The technology file's LEF paths count from the DEF's folder, so both are
# written there.
$(FINAL_GDS): $(FINAL_ODB)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $(FLOW_FINAL)/klayout.lyt \
	    --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	        $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	        $(FLOW_VIEWS)/patched/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	    --reference-dir $(FLOW_FINAL)
	cd $(FLOW_FINAL) && klayout -zz -rd design_name=parowan_ec -rd in_def=parowan_ec.def \
	    -rd in_files="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(FLOW_VIEWS)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds" \
	    -rd seal_file="" -rd out_file=parowan_ec.new.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_RESULTS)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(FLOW_RESULTS)/logs/6_gds.log; exit 1; }
	mv $(FLOW_FINAL)/parowan_ec.new.gds $@

# =============================================================================
# Checks
# =============================================================================

.PHONY: check-floorplan check-withdrawn-sram
check-floorplan: $(PLACED_ODB)
	env $(FLOW_ENV) openroad -python -no_splash -exit $(PROJECT_DIR)/scripts/check_floorplan.py \
	    $(PLACED_ODB) $(FLOW_DIR)/settings.mk

check-withdrawn-sram: $(PLACED_ODB)
	$(PROJECT_DIR)/scripts/check_no_withdrawn_sram.sh $(SYNTH_NETLIST) $(FLOW_VIEWS)/views.list \
	    $(FLOW_BUILD)/orfs/results/sky130hd/parowan_ec/base/1_synth.odb $(wildcard $(FLOW_RESULTS)/*.odb)

# Routes longer than three times their pins' spread plus 500 um, on the
# detailed route before the ECO stage and on the final route
.PHONY: check-detours-route check-detours-final
check-detours-route: $(DRT_ODB)
	@mkdir -p $(FLOW_BUILD)/checks
	openroad -python -no_splash -exit $(PROJECT_DIR)/scripts/check_detours.py \
	    $(DRT_ODB) $(FLOW_BUILD)/checks/detours_route.txt

check-detours-final: $(FINAL_ODB)
	@mkdir -p $(FLOW_BUILD)/checks
	openroad -python -no_splash -exit $(PROJECT_DIR)/scripts/check_detours.py \
	    $(FINAL_ODB) $(FLOW_BUILD)/checks/detours_final.txt

include $(FLOW_DIR)/views.mk
