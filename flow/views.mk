# =============================================================================
# views.mk  Hand-off views and clock report of parowan_ec
# =============================================================================

# The views come from the routed database by default. With
# VIEWS_PARASITICS=placement they are written from the placement estimate
# instead, as early views of a database that is not routed yet.
VIEWS_ODB        ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_DIR        ?= $(FLOW_BUILD)/views
VIEWS_PARASITICS ?= extract
VIEWS_CORNERS    := ss tt ff
CLOCKS_MODES     := func shift

ifeq ($(filter extract placement,$(VIEWS_PARASITICS)),)
$(error VIEWS_PARASITICS must be extract or placement, not $(VIEWS_PARASITICS))
endif

# =============================================================================
# Corners
# =============================================================================

# The SRAM has a typical view only, which stands in at every corner.
CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIBERTY  = $(filter %.lib,$(SRAM_VIEWS))

VIEWS_PVT_ss := ss_100C_1v60
VIEWS_PVT_tt := tt_025C_1v80
VIEWS_PVT_ff := ff_n40C_1v95

views_liberty = $(CELL_LIBERTY)/sky130_fd_sc_hd__$(VIEWS_PVT_$(1)).lib $(SRAM_LIBERTY)

# The platform's rcx_patterns.rules is one nominal model, close to the kit's
# nom.calibre. The corners take the kit's OpenRCX rules instead, with max RC at
# the slow corner, nominal at the typical one and min RC at the fast one.
RCX_RULES      := $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEWS_RULES_ss := $(RCX_RULES)/rules.openrcx.sky130A.max.calibre
VIEWS_RULES_tt := $(RCX_RULES)/rules.openrcx.sky130A.nom.calibre
VIEWS_RULES_ff := $(RCX_RULES)/rules.openrcx.sky130A.min.calibre

# Placement estimates use the platform's layer RC at every corner.
PLATFORM_RC = $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
views_rc    = $(if $(filter placement,$(VIEWS_PARASITICS)),$(PLATFORM_RC),$(VIEWS_RULES_$(1)))

SIGNOFF_SDC := /opt/signoff/sdc.tcl

# =============================================================================
# Stage commands
# =============================================================================

VIEWS_ENV = VIEWS_ODB=$(VIEWS_ODB) VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
            $(foreach corner,$(VIEWS_CORNERS), \
                VIEWS_PVT_$(corner)=$(VIEWS_PVT_$(corner)) \
                VIEWS_LIBERTY_$(corner)="$(call views_liberty,$(corner))" \
                VIEWS_RULES_$(corner)=$(VIEWS_RULES_$(corner)) \
                VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/parowan_ec_$(corner).spef)

# A stage that fails or writes a view that fails its check leaves no view
# behind, so that make never takes it for done.
define views_stage
	@mkdir -p $(FLOW_RESULTS)/logs $(dir $@)
	@start=$$(date +%s); \
	env $(FLOW_ENV) $(VIEWS_ENV) $(3) openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit \
	    $(FLOW_DIR)/$(2).tcl > $(FLOW_RESULTS)/logs/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_RESULTS)/logs/$(1).log; rm -f $@; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_RESULTS)/logs/$(1).time
endef

define views_check
	@tclsh $(FLOW_DIR)/views_check.tcl $(1) parowan_ec $@ || { rm -f $@; exit 1; }
endef

# =============================================================================
# Views
# =============================================================================

VIEWS_LEF     := $(VIEWS_DIR)/parowan_ec.lef
VIEWS_NETLIST := $(VIEWS_DIR)/parowan_ec.v
VIEWS_SDC     := $(VIEWS_DIR)/parowan_ec.sdc
VIEWS_SPEFS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/parowan_ec_$(corner).spef)
VIEWS_LIBS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/parowan_ec_$(corner).lib)

SPEF_STAMPS   := $(foreach corner,$(VIEWS_CORNERS),$(FLOW_RESULTS)/views_spef_$(corner).inputs)
LIB_STAMPS    := $(foreach corner,$(VIEWS_CORNERS),$(FLOW_RESULTS)/views_lib_$(corner).inputs)
ALL_LIBERTY    = $(foreach corner,$(VIEWS_CORNERS),$(call views_liberty,$(corner)))

ABSTRACT_REPORT := $(FLOW_RESULTS)/reports/abstract.rpt
PORTS_REPORTS   := $(foreach corner,$(VIEWS_CORNERS),$(FLOW_RESULTS)/reports/ports_$(corner).rpt)

# The final stage writes 6_final.odb beside its own database.
$(FLOW_RESULTS)/6_final.odb: $(FINAL_ODB)

# Every check is run again on the whole set, slowest corner first. The set is
# also read back as a chip's flow reads it: the LEF against the floorplan
# settings, and each corner's model under an empty top level against the
# port budgets of the functional SDC.
.PHONY: views
views: $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_SDC) $(VIEWS_SPEFS) $(VIEWS_LIBS) | $(ABSTRACT_REPORT) $(PORTS_REPORTS)
	@tclsh $(FLOW_DIR)/views_check.tcl views parowan_ec $^
	@grep -h "^check_abstract:\|^ports " $(ABSTRACT_REPORT) $(PORTS_REPORTS)

$(FLOW_RESULTS)/views_abstract.inputs: flow-force | $(VIEWS_ODB)
	$(call flow_stamp,$(VIEWS_ODB) $(FLOW_DIR)/views_abstract.tcl)
$(VIEWS_LEF): $(FLOW_RESULTS)/views_abstract.inputs
	$(call views_stage,views_abstract,views_abstract,VIEWS_OUT=$@)
	$(call views_check,lef)

$(FLOW_RESULTS)/views_netlist.inputs: flow-force | $(VIEWS_ODB)
	$(call flow_stamp,$(VIEWS_ODB) $(FLOW_DIR)/views_netlist.tcl)
$(VIEWS_NETLIST): $(FLOW_RESULTS)/views_netlist.inputs
	$(call views_stage,views_netlist,views_netlist,VIEWS_OUT=$@)
	$(call views_check,verilog)

$(SPEF_STAMPS): $(FLOW_RESULTS)/views_spef_%.inputs: flow-force | $(VIEWS_ODB) $(SRAM_VIEWS)
	$(call flow_stamp,$(VIEWS_ODB) $(FLOW_DIR)/views_spef.tcl $(FLOW_DIR)/cut_rc.tcl $(call views_rc,$*) $(call views_liberty,$*))
$(VIEWS_SPEFS): $(VIEWS_DIR)/parowan_ec_%.spef: $(FLOW_RESULTS)/views_spef_%.inputs
	$(call views_stage,views_spef_$*,views_spef,VIEWS_CORNER=$* VIEWS_OUT=$@)
	$(call views_check,spef)

$(LIB_STAMPS): $(FLOW_RESULTS)/views_lib_%.inputs: flow-force | $(VIEWS_DIR)/parowan_ec_%.spef $(SRAM_VIEWS)
	$(call flow_stamp,$(VIEWS_ODB) $(VIEWS_DIR)/parowan_ec_$*.spef $(FLOW_DIR)/views_lib.tcl \
	    $(FLOW_SDC) $(SIGNOFF_SDC) $(call views_liberty,$*))
$(VIEWS_LIBS): $(VIEWS_DIR)/parowan_ec_%.lib: $(FLOW_RESULTS)/views_lib_%.inputs
	$(call views_stage,views_lib_$*,views_lib,VIEWS_CORNER=$* VIEWS_OUT=$@)
	$(call views_check,lib)

$(FLOW_RESULTS)/views_sdc.inputs: flow-force | $(VIEWS_SPEFS) $(SRAM_VIEWS)
	$(call flow_stamp,$(VIEWS_ODB) $(VIEWS_SPEFS) $(FLOW_DIR)/views_sdc.tcl $(FLOW_SDC) $(SIGNOFF_SDC) $(sort $(ALL_LIBERTY)))
$(VIEWS_SDC): $(FLOW_RESULTS)/views_sdc.inputs
	$(call views_stage,views_sdc,views_sdc,VIEWS_OUT=$@)
	$(call views_check,sdc)

# =============================================================================
# Views read back
# =============================================================================

# The LEF's pins, obstructions and straps against the floorplan settings
PLATFORM_TLEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

.PHONY: check-abstract
check-abstract: $(ABSTRACT_REPORT)

$(FLOW_RESULTS)/abstract.inputs: flow-force | $(VIEWS_LEF) $(VIEWS_ODB)
	$(call flow_stamp,$(VIEWS_LEF) $(VIEWS_ODB) $(PROJECT_DIR)/scripts/check_abstract.py $(FLOW_DIR)/settings.mk $(PLATFORM_TLEF))

# A failed report is renamed to .failed, so that make runs it again.
$(ABSTRACT_REPORT): $(FLOW_RESULTS)/abstract.inputs
	@mkdir -p $(dir $@)
	@rm -f $@.failed
	@openroad -python -no_splash -exit $(PROJECT_DIR)/scripts/check_abstract.py $(PLATFORM_TLEF) $(VIEWS_LEF) \
	    $(FLOW_DIR)/settings.mk $(VIEWS_ODB) > $@ 2>&1 \
	    || { grep -h "^FAIL\|^check_abstract\|Error" $@; mv -f $@ $@.failed; exit 1; }
	@tail -1 $@

# Each corner's model is linked under an empty top level, written from the
# LEF, and its ports are timed against the functional SDC, one session for
# each corner.
VIEWS_TOP     := $(FLOW_RESULTS)/views_top.v
PORTS_STAMPS  := $(patsubst $(FLOW_RESULTS)/reports/%.rpt,$(FLOW_RESULTS)/%.inputs,$(PORTS_REPORTS))
PLATFORM_LEFS  = $(PLATFORM_TLEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

.PHONY: check-ports
check-ports: $(PORTS_REPORTS)
	@grep -h "^ports " $^

$(FLOW_RESULTS)/views_top.inputs: flow-force | $(VIEWS_LEF)
	$(call flow_stamp,$(VIEWS_LEF) $(FLOW_DIR)/views_top.tcl)
$(VIEWS_TOP): $(FLOW_RESULTS)/views_top.inputs
	@tclsh $(FLOW_DIR)/views_top.tcl parowan_ec $(VIEWS_LEF) $@ || { rm -f $@; exit 1; }

$(PORTS_STAMPS): $(FLOW_RESULTS)/ports_%.inputs: flow-force | $(VIEWS_LEF) $(VIEWS_DIR)/parowan_ec_%.lib
	$(call flow_stamp,$(VIEWS_LEF) $(VIEWS_DIR)/parowan_ec_$*.lib $(FLOW_DIR)/views_top.tcl $(FLOW_DIR)/views_ports.tcl \
	    $(FLOW_SDC) $(SIGNOFF_SDC) $(CELL_LIBERTY)/sky130_fd_sc_hd__$(VIEWS_PVT_$*).lib $(PLATFORM_LEFS))

$(PORTS_REPORTS): $(FLOW_RESULTS)/reports/ports_%.rpt: $(FLOW_RESULTS)/ports_%.inputs | $(VIEWS_TOP)
	@mkdir -p $(FLOW_RESULTS)/logs $(dir $@)
	@rm -f $@.failed
	@start=$$(date +%s); \
	env $(FLOW_ENV) VIEWS_CORNER=$* VIEWS_PVT_$*=$(VIEWS_PVT_$*) VIEWS_LEF=$(VIEWS_LEF) VIEWS_TOP=$(VIEWS_TOP) \
	    VIEWS_MODEL=$(VIEWS_DIR)/parowan_ec_$*.lib CELL_LIBERTY=$(CELL_LIBERTY) VIEWS_REPORT=$@ \
	    openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/views_ports.tcl \
	    > $(FLOW_RESULTS)/logs/ports_$*.log 2>&1 \
	    || { grep -h "^FAIL\|^Error\|ERROR" $(FLOW_RESULTS)/logs/ports_$*.log; \
	         if [ -f $@ ]; then mv -f $@ $@.failed; fi; exit 1; }; \
	echo "ports_$* $$(( $$(date +%s) - start )) s" | tee $(FLOW_RESULTS)/logs/ports_$*.time

# =============================================================================
# Port timing table
# =============================================================================

# doc/integration_timing.rst is written from the views of the run that the
# integration notes name. The block of each corner is timed once more to
# find the SRAMs on the paths behind the models' port figures.
TRACE_LISTS  := $(foreach corner,$(VIEWS_CORNERS),$(FLOW_RESULTS)/reports/trace_$(corner).txt)
TRACE_STAMPS := $(patsubst $(FLOW_RESULTS)/reports/%.txt,$(FLOW_RESULTS)/%.inputs,$(TRACE_LISTS))

.PHONY: integration-timing
integration-timing: $(TRACE_LISTS) $(VIEWS_LIBS)
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/integration_timing.py --views $(VIEWS_DIR) --trace $(TRACE_LISTS) \
	    --spec $(PROJECT_DIR)/doc/specification.rst --sdc $(FLOW_SDC) --out $(PROJECT_DIR)/doc/integration_timing.rst

$(TRACE_STAMPS): $(FLOW_RESULTS)/trace_%.inputs: flow-force | $(VIEWS_NETLIST) $(VIEWS_DIR)/parowan_ec_%.spef $(SRAM_VIEWS)
	$(call flow_stamp,$(VIEWS_NETLIST) $(VIEWS_DIR)/parowan_ec_$*.spef $(FLOW_DIR)/views_trace.tcl \
	    $(FLOW_SDC) $(SIGNOFF_SDC) $(call views_liberty,$*))
$(TRACE_LISTS): $(FLOW_RESULTS)/reports/trace_%.txt: $(FLOW_RESULTS)/trace_%.inputs
	@mkdir -p $(FLOW_RESULTS)/logs $(dir $@)
	@start=$$(date +%s); \
	env $(FLOW_ENV) $(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_OUT=$@.new \
	    sta -no_init -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/views_trace.tcl > $(FLOW_RESULTS)/logs/trace_$*.log 2>&1 \
	    || { tail -5 $(FLOW_RESULTS)/logs/trace_$*.log; rm -f $@.new; exit 1; }; \
	mv $@.new $@; \
	echo "trace_$* $$(( $$(date +%s) - start )) s" | tee $(FLOW_RESULTS)/logs/trace_$*.time

# =============================================================================
# Clock report
# =============================================================================

# One session for each mode and corner. With extracted parasitics the report
# reads the views' SPEF, and before routing it estimates them from placement.
CLOCKS_REPORTS := $(foreach mode,$(CLOCKS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
                      $(FLOW_RESULTS)/reports/clocks_$(mode)_$(corner).rpt))
CLOCKS_STAMPS  := $(patsubst $(FLOW_RESULTS)/reports/%.rpt,$(FLOW_RESULTS)/%.inputs,$(CLOCKS_REPORTS))
CLOCKS_SPEFS   := $(if $(filter extract,$(VIEWS_PARASITICS)),$(VIEWS_SPEFS))

clocks_mode   = $(firstword $(subst _, ,$(1)))
clocks_corner = $(lastword $(subst _, ,$(1)))
clocks_sdc    = $(PROJECT_DIR)/constraints/$(call clocks_mode,$(1)).sdc
clocks_spef   = $(if $(CLOCKS_SPEFS),$(VIEWS_DIR)/parowan_ec_$(call clocks_corner,$(1)).spef)

.PHONY: report-clocks
report-clocks: $(CLOCKS_REPORTS)
	@grep -h "^PASS\|^FAIL" $^

$(CLOCKS_STAMPS): $(FLOW_RESULTS)/clocks_%.inputs: flow-force | $(VIEWS_ODB) $(CLOCKS_SPEFS) $(SRAM_VIEWS)
	$(call flow_stamp,$(VIEWS_ODB) $(call clocks_spef,$*) $(PROJECT_DIR)/scripts/report_clocks.tcl \
	    $(call clocks_sdc,$*) $(SIGNOFF_SDC) $(call views_rc,$(call clocks_corner,$*)) \
	    $(call views_liberty,$(call clocks_corner,$*)))

# A failed report is renamed to .failed, so that make runs it again.
$(CLOCKS_REPORTS): $(FLOW_RESULTS)/reports/clocks_%.rpt: $(FLOW_RESULTS)/clocks_%.inputs
	@mkdir -p $(FLOW_RESULTS)/logs $(dir $@)
	@rm -f $@.failed
	@start=$$(date +%s); \
	env $(FLOW_ENV) CLOCKS_ODB=$(VIEWS_ODB) CLOCKS_MODE=$(call clocks_mode,$*) CLOCKS_SDC=$(call clocks_sdc,$*) \
	    CLOCKS_CORNER=$(call clocks_corner,$*) CLOCKS_LIBERTY="$(call views_liberty,$(call clocks_corner,$*))" \
	    CLOCKS_SPEF=$(call clocks_spef,$*) CLOCKS_REPORT=$@ \
	    openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit $(PROJECT_DIR)/scripts/report_clocks.tcl \
	    > $(FLOW_RESULTS)/logs/clocks_$*.log 2>&1 \
	    || { grep -h "^FAIL\|^Error" $(FLOW_RESULTS)/logs/clocks_$*.log; \
	         if [ -f $@ ]; then mv -f $@ $@.failed; fi; exit 1; }; \
	echo "clocks_$* $$(( $$(date +%s) - start )) s" | tee $(FLOW_RESULTS)/logs/clocks_$*.time
