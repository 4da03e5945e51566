# ==============================================================================
# backend.mk : clock tree, routing, ECO, finish, hand-off and checks
# ==============================================================================

# The main Makefile includes this file near its top, so the folders it
# sets later are given here too.
TOP          ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
FLOW_DIR     ?= build/flow
STAMP_DIR    ?= build/stamps
HANDOFF_DIR  ?= build/handoff
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

BACKEND_SOURCES := flow/settings.tcl flow/scripts/open_stage.tcl flow/scripts/clock_arrival.tcl \
                   constraints/func.sdc constraints/shift.sdc

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# One stage: $(call backend_stage,name,input database,output database,variables,more sources)
define backend_stage
$(STAMP_DIR)/$(1).md5: $(2) FORCE
	$$(call write_stamp,$$@,$(2) flow/scripts/$(1).tcl $(BACKEND_SOURCES) $(5))

$(3): $(STAMP_DIR)/$(1).md5 $(2)
	@mkdir -p $(FLOW_DIR)/reports
	DB_IN=$(2) DB_OUT=$$@.new $(4) $$(PNR_RUN) flow/scripts/$(1).tcl > $(FLOW_DIR)/$(1).log
	mv $$@.new $$@
endef

$(eval $(call backend_stage,cts,$(FLOW_DIR)/place.odb,$(FLOW_DIR)/cts.odb))
$(eval $(call backend_stage,route,$(FLOW_DIR)/cts.odb,$(FLOW_DIR)/route.odb,GROUTE_OUT=$(FLOW_DIR)/groute.odb PNR_HOOKS=$(PNR_HOOKS),$(PNR_HOOKS)))
$(eval $(call backend_stage,eco,$(FLOW_DIR)/route.odb,$(FLOW_DIR)/eco.odb,PNR_HOOKS=$(PNR_HOOKS),$(PNR_HOOKS)))
$(eval $(call backend_stage,finish,$(FLOW_DIR)/eco.odb,$(FLOW_DIR)/final.odb))

$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/route.odb ;
$(FLOW_DIR)/final.def $(FLOW_DIR)/$(TOP).v $(FLOW_DIR)/$(TOP).spef: $(FLOW_DIR)/final.odb ;

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------
$(STAMP_DIR)/gds.md5: $(FLOW_DIR)/final.def FORCE
	$(call write_stamp,$@,$(FLOW_DIR)/final.def flow/scripts/stream_gds.py)

$(FLOW_DIR)/$(TOP).gds: $(STAMP_DIR)/gds.md5 $(FLOW_DIR)/final.def
	klayout -zz -r flow/scripts/stream_gds.py -rd platform=$(PLATFORM_DIR) \
	    -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@.new.gds \
	    -rd png_file=$(FLOW_DIR)/layout.png > $(FLOW_DIR)/gds.log
	mv $@.new.gds $@

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/$(TOP).gds ;

cts:    $(FLOW_DIR)/cts.odb
route:  $(FLOW_DIR)/route.odb
eco:    $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.odb $(FLOW_DIR)/$(TOP).gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, since a
# session with both corners gives the fast view the slow clock-to-output.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/final.odb $(FLOW_DIR)/$(TOP).spef flow/scripts/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	CORNER=$* $(PNR_RUN) flow/scripts/handoff.tcl > $(FLOW_DIR)/handoff_$*.log

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/$(TOP)_slow.lib ;

$(HANDOFF_DIR)/%: $(FLOW_DIR)/%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/clock_arrival.rpt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/$(TOP).spef checks/clock_arrival.tcl
	@mkdir -p $(HANDOFF_DIR)
	REPORT=$@ $(PNR_RUN) checks/clock_arrival.tcl > $(FLOW_DIR)/check_clock_arrival.log

HANDOFF_FILES := $(TOP).gds $(TOP).v $(TOP).spef func.sdc shift.sdc $(TOP).lef \
                 $(TOP)_slow.lib $(TOP)_fast.lib clock_arrival.rpt

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Each prints one PASS or FAIL line and fails the target on FAIL
LAYOUT_CHECKS := clock_arrival clock_tree hold_area vt_share routing_layers

$(addprefix check_,$(LAYOUT_CHECKS)): check_%: $(FLOW_DIR)/final.odb $(FLOW_DIR)/$(TOP).spef
	@mkdir -p $(FLOW_DIR)/checks
	@REPORT=$(FLOW_DIR)/checks/$*.rpt $(PNR_RUN) checks/$*.tcl > $(FLOW_DIR)/checks/$*.log 2>&1; \
	    status=$$?; grep -h "^PASS\|^FAIL" $(FLOW_DIR)/checks/$*.log || echo "FAIL $*: no result line"; \
	    test $$status -eq 0 && grep -q "^PASS" $(FLOW_DIR)/checks/$*.log

check_scan_shift: $(FLOW_DIR)/$(TOP).v
	@NETLIST=$< SIM_RUN="$(SIM_RUN)" PLATFORM_DIR=$(PLATFORM_DIR) checks/scan_shift.sh

check_reset_state:
	@SIM_RUN="$(SIM_RUN)" checks/reset_state.sh

backend_checks: $(addprefix check_,$(LAYOUT_CHECKS)) check_scan_shift check_reset_state

.PHONY: cts route eco finish handoff backend_checks check_scan_shift check_reset_state \
        $(addprefix check_,$(LAYOUT_CHECKS))
