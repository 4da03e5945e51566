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

$(3): $(STAMP_DIR)/$(1).md5
	@mkdir -p $(FLOW_DIR)/reports
	DB_IN=$(2) DB_OUT=$$@.new $(4) $$(PNR_RUN) flow/scripts/$(1).tcl > $(FLOW_DIR)/$(1).log
	mv $$@.new $$@
endef

$(eval $(call backend_stage,cts,$(FLOW_DIR)/place.odb,$(FLOW_DIR)/cts.odb))
$(eval $(call backend_stage,groute,$(FLOW_DIR)/cts.odb,$(FLOW_DIR)/groute.odb))
$(eval $(call backend_stage,route,$(FLOW_DIR)/groute.odb,$(FLOW_DIR)/route.odb,PNR_HOOKS=$(PNR_HOOKS),$(PNR_HOOKS)))
$(eval $(call backend_stage,eco,$(FLOW_DIR)/route.odb,$(FLOW_DIR)/eco.odb,PNR_HOOKS=$(PNR_HOOKS),$(PNR_HOOKS)))
$(eval $(call backend_stage,finish,$(FLOW_DIR)/eco.odb,$(FLOW_DIR)/final.odb))

$(FLOW_DIR)/final.def $(FLOW_DIR)/$(TOP).v $(FLOW_DIR)/$(TOP).spef: $(FLOW_DIR)/final.odb ;

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------
$(STAMP_DIR)/gds.md5: $(FLOW_DIR)/final.def FORCE
	$(call write_stamp,$@,$(FLOW_DIR)/final.def flow/scripts/stream_gds.py)

$(FLOW_DIR)/$(TOP).gds: $(STAMP_DIR)/gds.md5
	klayout -zz -r flow/scripts/stream_gds.py -rd platform=$(PLATFORM_DIR) \
	    -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@.new.gds \
	    -rd png_file=$(FLOW_DIR)/layout.png > $(FLOW_DIR)/gds.log
	mv $@.new.gds $@

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/$(TOP).gds ;

cts:    $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
route:  $(FLOW_DIR)/route.odb
eco:    $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.odb $(FLOW_DIR)/$(TOP).gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Every view comes from the signed-off database. A session that fails
# leaves none of its files behind.
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss ff
HANDOFF_SOURCES := $(FLOW_DIR)/final.odb flow/settings.tcl constraints/func.sdc constraints/shift.sdc

HANDOFF_ABSTRACT := $(addprefix $(HANDOFF_DIR)/,$(TOP).lef $(TOP)_pg.v $(TOP)_max.spef $(TOP)_min.spef \
                    func.sdc shift.sdc)

$(HANDOFF_ABSTRACT) &: $(HANDOFF_SOURCES) flow/scripts/handoff_abstract.tcl flow/scripts/view_note.tcl
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/scripts/handoff_abstract.tcl > $(FLOW_DIR)/handoff_abstract.log \
	    || { rm -f $(HANDOFF_ABSTRACT); exit 1; }

# One timing view: $(call handoff_view,mode,corner,RC corner)
define handoff_view
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib: $(HANDOFF_SOURCES) $(HANDOFF_DIR)/$(TOP)_$(3).spef flow/scripts/handoff.tcl \
                                     flow/scripts/view_note.tcl
	MODE=$(1) CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR) $$(PNR_RUN) flow/scripts/handoff.tcl \
	    > $(FLOW_DIR)/handoff_$(1)_$(2).log || { rm -f $$@; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view,$(mode),ss,max)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view,$(mode),ff,min)))

# The GDS that sign-off's DRC reads, and the netlist without supply pins
$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/$(TOP).gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FLOW_DIR)/$(TOP).v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/clock_arrival.rpt: $(HANDOFF_SOURCES) $(FLOW_DIR)/$(TOP).spef checks/clock_arrival.tcl \
                                  flow/scripts/clock_arrival.tcl flow/scripts/open_stage.tcl
	@mkdir -p $(HANDOFF_DIR)
	REPORT=$@.new $(PNR_RUN) checks/clock_arrival.tcl > $(FLOW_DIR)/handoff_clock_arrival.log \
	    || { grep "^FAIL" $(FLOW_DIR)/handoff_clock_arrival.log; rm -f $@.new; exit 1; }
	mv $@.new $@

HANDOFF_LIBS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                     $(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_FILES := $(HANDOFF_ABSTRACT) $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).v clock_arrival.rpt) \
                 $(HANDOFF_LIBS)

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES) | awk '{ printf "%12d  %s\n", $$5, $$NF }'

# The views that an integrator takes from a release commit. They are copied
# from the release build and committed, and sign-off holds them equal to the
# views that it finds built.
VIEWS_DIR   := views
VIEW_FILES  := $(addprefix $(HANDOFF_DIR)/,$(TOP).lef func.sdc shift.sdc) $(HANDOFF_LIBS)

views: $(VIEW_FILES)
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# Pin, supply and scan chain tables of the integration notes
handoff_tables: $(HANDOFF_DIR)/$(TOP).lef
	HANDOFF_DIR=$(HANDOFF_DIR) TABLES=$(FLOW_DIR)/handoff/tables.rst \
	    $(PNR_RUN) flow/scripts/handoff_tables.tcl > $(FLOW_DIR)/handoff_tables.log
	@cat $(FLOW_DIR)/handoff/tables.rst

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

# Port slack through each timing view against the netlist with its SPEF
check_port_timing: $(HANDOFF_FILES)
	@PNR_RUN="$(PNR_RUN)" HANDOFF_DIR=$(HANDOFF_DIR) checks/port_timing.sh

# Flat timing of the hand-off netlist with its SDC and SPEF in func mode, a
# report for the integration notes. OpenROAD times it, as at sign-off,
# because the router's timer reads the worst path about 0.9 ps lower on the
# same files. HANDOFF_TIMING_SPEF replaces the parasitics of both corners.
HANDOFF_TIMER       ?= openroad -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_TIMING_SPEF ?=

handoff_timing: $(HANDOFF_FILES)
	@mkdir -p $(FLOW_DIR)/checks
	@for corner in ss ff; do \
	    log=$(FLOW_DIR)/checks/handoff_timing_$$corner.log; \
	    HANDOFF_DIR=$(HANDOFF_DIR) CORNER=$$corner SPEF=$(HANDOFF_TIMING_SPEF) \
	        REPORT=$(FLOW_DIR)/checks/handoff_timing_$$corner.rpt \
	        $(HANDOFF_TIMER) flow/scripts/handoff_timing.tcl > $$log 2>&1; \
	    grep -h "^FAIL" $$log && exit 1; \
	    [ $$(grep -c "^RESULT" $$log) -eq 2 ] || { echo "FAIL handoff_timing: $$corner ended without a result, see $$log"; exit 1; }; \
	    grep -h "^RESULT" $$log | sed 's/^RESULT /  /'; \
	done

backend_checks: $(addprefix check_,$(LAYOUT_CHECKS)) check_scan_shift check_reset_state check_port_timing

# Setup slack at SS into every clock gate's enable, after the tree
gate_enables: $(FLOW_DIR)/cts.odb
	@mkdir -p $(REPORT_DIR)
	DB_IN=$< REPORT=$(REPORT_DIR)/gate_enables.rpt $(PNR_RUN) flow/scripts/gate_enable_report.tcl \
	    > $(FLOW_DIR)/gate_enables.log
	@head -n 2 $(REPORT_DIR)/gate_enables.rpt

# ------------------------------------------------------------------------------
# Rule markers
# ------------------------------------------------------------------------------
# Every marker of the router's rule check on a routed database, fixed shapes
# included, grouped by rule, layer and place, and the drawn shapes of the GDS
# that touch each marker. DRC_DB and DRC_GDS may name copies of another
# build's files.
DRC_DB  ?= $(FLOW_DIR)/final.odb
DRC_GDS ?= $(FLOW_DIR)/$(TOP).gds

drc_classes: $(DRC_DB) $(DRC_GDS) flow/scripts/drc_list.tcl flow/scripts/drc_classes.py flow/scripts/drc_drawn.py
	@mkdir -p $(FLOW_DIR)/reports
	DB_IN=$(DRC_DB) DRC_REPORT=$(FLOW_DIR)/reports/drc_markers.rpt PLACES=$(FLOW_DIR)/reports/drc_places.txt \
	    $(PNR_RUN) flow/scripts/drc_list.tcl > $(FLOW_DIR)/drc_list.log
	python3 flow/scripts/drc_classes.py $(FLOW_DIR)/reports/drc_markers.rpt $(FLOW_DIR)/reports/drc_places.txt \
	    $(FLOW_DIR)/reports/drc_classes.csv > $(FLOW_DIR)/reports/drc_classes.rpt
	klayout -zz -r flow/scripts/drc_drawn.py -rd platform=$(PLATFORM_DIR) -rd gds_file=$(DRC_GDS) \
	    -rd markers_file=$(FLOW_DIR)/reports/drc_classes.csv >> $(FLOW_DIR)/reports/drc_classes.rpt
	@cat $(FLOW_DIR)/reports/drc_classes.rpt

# ------------------------------------------------------------------------------
# Test cases of the checks
# ------------------------------------------------------------------------------
# A case damages a built file in place, so that its check can be seen to
# fail. The sign-off faults check runs it in a scratch copy of the project
# and its build, and SCRATCH=yes must be given to run one by hand.
CASES := $(basename $(notdir $(wildcard tests/cases/*.tcl tests/cases/*.py)))

$(addprefix case_,$(CASES)): case_%:
	@[ "$(SCRATCH)" = yes ] || { echo "case_$*: damages build/ in place, give SCRATCH=yes in a scratch copy"; exit 1; }
	@mkdir -p build/cases
	@if [ -f tests/cases/$*.tcl ]; then $(PNR_RUN) tests/cases/$*.tcl; else python3 tests/cases/$*.py; fi \
	    > build/cases/$*.log 2>&1 || { cat build/cases/$*.log; exit 1; }
	@tail -n 1 build/cases/$*.log

.PHONY: cts groute route eco finish handoff views handoff_tables backend_checks check_scan_shift check_reset_state gate_enables \
        check_port_timing handoff_timing drc_classes $(addprefix check_,$(LAYOUT_CHECKS)) $(addprefix case_,$(CASES))
