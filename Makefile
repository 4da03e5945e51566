# ==============================================================================
# Makefile : build and check flow of the tag matcher
# ==============================================================================

include tools/tools.mk
-include flow/backend.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := place

design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')

TOP          := $(call design_field,d["top"])
RESET        := $(call design_field,d["reset"]["port"])
RTL_FILES    ?= $(call design_field," ".join(d["files"]))
BENCH_TOP    := $(call design_field,d["bench"]["top"])
BENCH_FILES  := $(call design_field," ".join(d["bench"]["files"]))
PERIOD_NS    := $(call design_field,d["clocks"][0]["period_ns"])
BENCH_FLAGS  := $(call design_field," ".join(["--timescale " + d["bench"]["timescale"]] + ["-I " + i for i in d["bench"]["inc"]]))
SIGNOFF_CONFIG := signoff/$(TOP).toml

SYNTH_DIR    := build/synth
FLOW_DIR     := build/flow
REPORT_DIR   := $(FLOW_DIR)/reports
STAMP_DIR    := build/stamps

NETLIST      := $(SYNTH_DIR)/$(TOP).v
FUNC_SDC     := constraints/func.sdc
SHIFT_SDC    := constraints/shift.sdc
SETTINGS     := flow/settings.tcl flow/scripts/load.tcl

export TOP THREADS REPORT_DIR

.PHONY: FORCE

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds the md5 of every input of a stage and is rewritten only when
# one of them changes, so a stage reruns on new content, never on a new date.
# An output therefore depends on its stamp alone, which builds the inputs.
define write_stamp
	@mkdir -p $(STAMP_DIR)
	@md5sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# One stage: $(call stage,name,input database or netlist,output database,more sources)
define stage
$(STAMP_DIR)/$(1).md5: $(2) FORCE
	$$(call write_stamp,$$@,$(2) flow/scripts/$(1).tcl $(SETTINGS) $(FUNC_SDC) $(4))

$(3): $(STAMP_DIR)/$(1).md5
	@mkdir -p $(FLOW_DIR) $(REPORT_DIR)
	$(if $(filter %.odb,$(2)),DB_IN=$(2)) NETLIST=$(NETLIST) DB_OUT=$$@.new SDC_FILE=$(FUNC_SDC) \
	    DEF_OUT=$(basename $(3)).def VERILOG_OUT=$(basename $(3)).v \
	    $$(PNR_RUN) flow/scripts/$(1).tcl > $(FLOW_DIR)/$(1).log
	mv $$@.new $$@
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SCRIPT) flow/settings.tcl $(FUNC_SDC)

$(STAMP_DIR)/synth.md5: FORCE
	$(call write_stamp,$@,$(SYNTH_INPUTS))

$(NETLIST): $(STAMP_DIR)/synth.md5
	@mkdir -p $(SYNTH_DIR)
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) SYNTH_DIR=$(SYNTH_DIR) RESET=$(RESET) \
	    $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1
	@grep -h "^cells\|^registers\|^area\|^worst" $(SYNTH_DIR)/results.rpt

# Cells and registers by unit, from a second run that keeps the units apart
$(SYNTH_DIR)/units.rpt: $(NETLIST)
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) SYNTH_DIR=$(SYNTH_DIR) RESET=$(RESET) \
	    $(SYNTH_RUN) units > $(SYNTH_DIR)/units.log 2>&1

synth: $(NETLIST) $(SYNTH_DIR)/units.rpt

# The specification's table of units
unit_table: $(SYNTH_DIR)/units.rpt
	python3 flow/scripts/unit_table.py $< > doc/unit_sizes.rst.new
	mv doc/unit_sizes.rst.new doc/unit_sizes.rst

# ------------------------------------------------------------------------------
# Floorplan, scan swap, taps and power grid
# ------------------------------------------------------------------------------
$(STAMP_DIR)/outline.md5: $(NETLIST) FORCE
	$(call write_stamp,$@,$(NETLIST) flow/scripts/outline.tcl $(SETTINGS))

$(FLOW_DIR)/outline.log: $(STAMP_DIR)/outline.md5
	@mkdir -p $(FLOW_DIR)
	NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) $(PNR_RUN) flow/scripts/outline.tcl > $@.new
	@mv $@.new $@

outline: $(FLOW_DIR)/outline.log
	@grep "^OUTLINE" $<

# Every port's pin, taken from the LEF view of release 1.2
PIN_TABLE    := flow/pin_table.txt
PIN_SOURCE   ?= views/$(TOP).lef

pin_table:
	python3 flow/scripts/pin_table.py $(PIN_SOURCE) > $(PIN_TABLE).new
	mv $(PIN_TABLE).new $(PIN_TABLE)

$(eval $(call stage,floorplan,$(NETLIST),$(FLOW_DIR)/1_floorplan.odb,$(PIN_TABLE)))
$(eval $(call stage,scan_swap,$(FLOW_DIR)/1_floorplan.odb,$(FLOW_DIR)/2_scan_swap.odb))
$(eval $(call stage,taps,$(FLOW_DIR)/2_scan_swap.odb,$(FLOW_DIR)/3_taps.odb))
$(eval $(call stage,pdn,$(FLOW_DIR)/3_taps.odb,$(FLOW_DIR)/4_pdn.odb))

floorplan: $(FLOW_DIR)/4_pdn.odb

# ------------------------------------------------------------------------------
# Placement and scan chains
# ------------------------------------------------------------------------------
$(eval $(call stage,global_place,$(FLOW_DIR)/4_pdn.odb,$(FLOW_DIR)/5_global_place.odb))
$(eval $(call stage,scan_stitch,$(FLOW_DIR)/5_global_place.odb,$(FLOW_DIR)/6_scan_stitch.odb))
$(eval $(call stage,detail_place,$(FLOW_DIR)/6_scan_stitch.odb,$(FLOW_DIR)/place.odb))

$(FLOW_DIR)/place.def $(FLOW_DIR)/place.v: $(FLOW_DIR)/place.odb ;

$(STAMP_DIR)/place_report.md5: $(FLOW_DIR)/place.odb FORCE
	$(call write_stamp,$@,$< flow/scripts/place_report.tcl $(SETTINGS) $(FUNC_SDC))

$(REPORT_DIR)/place_summary.txt: $(STAMP_DIR)/place_report.md5
	@mkdir -p $(REPORT_DIR)
	DB_IN=$(FLOW_DIR)/place.odb SDC_FILE=$(FUNC_SDC) SUMMARY=$@.new \
	    $(PNR_RUN) flow/scripts/place_report.tcl > $(FLOW_DIR)/place_report.log
	mv $@.new $@

place: $(FLOW_DIR)/place.odb

place_report: $(REPORT_DIR)/place_summary.txt
	@cat $<

# Density and registers of each floorplan region
region_report: $(FLOW_DIR)/place.odb
	@mkdir -p $(REPORT_DIR)
	DB_IN=$< REPORT=$(REPORT_DIR)/place_regions.rpt $(PNR_RUN) flow/scripts/region_report.tcl \
	    > $(FLOW_DIR)/region_report.log
	@cat $(REPORT_DIR)/place_regions.rpt

# Nets against free tracks at the bank field's boundaries
routing_budget: $(FLOW_DIR)/place.odb
	@mkdir -p $(REPORT_DIR)
	DB_IN=$< REPORT=$(REPORT_DIR)/routing_budget.rpt $(PNR_RUN) flow/scripts/routing_budget.tcl \
	    > $(FLOW_DIR)/routing_budget.log
	@cat $(REPORT_DIR)/routing_budget.rpt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Both modes' constraints are read on the placed design
place_check: $(FLOW_DIR)/place.odb
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    DB_IN=$(FLOW_DIR)/place.odb SDC_FILE=$$sdc $(PNR_RUN) flow/scripts/place_check.tcl \
	        > $(FLOW_DIR)/place_check_$$(basename $$sdc .sdc).log \
	        || { grep "^FAIL" $(FLOW_DIR)/place_check_$$(basename $$sdc .sdc).log; exit 1; }; \
	    $(LOG_CHECK) $(FLOW_DIR)/place_check_$$(basename $$sdc .sdc).log || exit 1; \
	done

floorplan_check: $(FLOW_DIR)/place.odb
	DB_IN=$(FLOW_DIR)/place.odb SDC_FILE=$(FUNC_SDC) $(PNR_RUN) checks/floorplan_check.tcl \
	    > $(FLOW_DIR)/floorplan_check.log || { grep "^FAIL" $(FLOW_DIR)/floorplan_check.log; exit 1; }
	@grep "^MISS" $(FLOW_DIR)/floorplan_check.log || true

equivalence: $(FLOW_DIR)/place.v
	RTL_FILES="$(RTL_FILES)" SYNTH_NETLIST=$(NETLIST) NETLIST=$(FLOW_DIR)/place.v \
	    STAGES=$(SYNTH_DIR)/stages \
	    $(EQCHECK_RUN) build/equivalence

# Surviving mutants proved to change no output, each at the level where its
# argument holds
PROOFS     := store_enable bucket_gate
PROOF_JOBS ?= 2

$(addprefix proof_,$(PROOFS)): proof_%:
	@PROOF_JOBS=$(PROOF_JOBS) checks/proof.sh $*

proofs: $(addprefix proof_,$(PROOFS))

# One timing run for each mode and corner
EARLY_CORES ?= 6

early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def -j $(EARLY_CORES) \
	    --out build/signoff/early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
SIGNOFF_CORES ?= 8

# Every stage from a clean build, the project's own checks, then the whole run
signoff: finish handoff backend_checks floorplan_check
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The specification's power tables, from the last sign-off run by default
POWER_RUN      ?= build/signoff/$(TOP)
POWER_TABLE    ?= $(POWER_RUN)/power/instances.tsv
POWER_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
POWER_REPORT   ?= $(POWER_RUN)/report.json
POWER_NAME     ?= $(error give the run's name, for example POWER_NAME=F10)
POWER_DOC      ?= doc/power_groups.rst

power_groups:
	python3 flow/scripts/power_groups.py --table $(POWER_TABLE) --activity $(POWER_ACTIVITY) \
	    --report $(POWER_REPORT) --limits signoff/$(TOP).limits.toml --run $(POWER_NAME) \
	    > $(POWER_DOC).new || { rm -f $(POWER_DOC).new; exit 1; }
	mv $(POWER_DOC).new $(POWER_DOC)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# CI's counts are fixed here and passed on the command line, so that neither
# the machine nor the environment changes them. Three jobs run at a time: the
# sign-off checks, the placement and then the early run, and the short jobs
# one after another.
CI_DIR           := build/ci
CI_THREADS       := 4
CI_SIGNOFF_CORES := 8
CI_EARLY_CORES   := 6
CI_SLOTS         := 3

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_CORES) --out build/signoff/ci

# The placement and the early run set CI's length, so the other jobs run at a
# lower priority and take the cores that these two leave
CI_FIRST := place early

# $(call ci_job,goal,make options): one job, named after its goal, whose
# output is kept in its own log and printed whole when it ends
define ci_job
@start=$$(date +%s); \
if $(if $(filter $(1),$(CI_FIRST)),,nice -n 10) $(MAKE) --no-print-directory $(2) $(1) \
        > $(CI_DIR)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
echo "$$result  $(1) after $$(( $$(date +%s) - start )) s"; \
sed 's/^/    /' $(CI_DIR)/$(1).log; \
[ $$result = PASS ] && touch $(CI_DIR)/$(1).pass
endef

# Jobs behind the placement take its database as built, since several makes
# checking the stage stamps at once would rewrite them together
AS_PLACED := -o $(FLOW_DIR)/place.odb

CI_JOBS := ci-signoff place early equivalence place_report place_check floorplan_check

ci-job-ci-signoff:                   ; +$(call ci_job,ci-signoff)
ci-job-place:                        ; +$(call ci_job,place)
ci-job-early:           ci-job-place ; +$(call ci_job,early,$(AS_PLACED))
ci-job-equivalence:     ci-job-place ; +$(call ci_job,equivalence,$(AS_PLACED))
ci-job-place_report:    ci-job-place ; +$(call ci_job,place_report,$(AS_PLACED))
ci-job-place_check:     ci-job-place ; +$(call ci_job,place_check,$(AS_PLACED))
ci-job-floorplan_check: ci-job-place ; +$(call ci_job,floorplan_check,$(AS_PLACED))

# Every job runs even when another fails, and a job behind a failed placement
# counts as failed
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	+@$(MAKE) --no-print-directory -k -j $(CI_SLOTS) --output-sync=target \
	    THREADS=$(CI_THREADS) SIGNOFF_CORES=$(CI_SIGNOFF_CORES) EARLY_CORES=$(CI_EARLY_CORES) \
	    $(addprefix ci-job-,$(CI_JOBS)); \
	status=$$?; passed=0; failed=; \
	for job in $(CI_JOBS); do \
	    if [ -e $(CI_DIR)/$$job.pass ]; then passed=$$((passed + 1)); else failed="$$failed $$job"; fi; \
	done; \
	[ -z "$$failed" ] || echo "CI: failed or not run:$$failed"; \
	echo "CI: $$passed passed, $$(( $(words $(CI_JOBS)) - passed )) failed"; \
	[ $$status -eq 0 ] && [ -z "$$failed" ]

# ------------------------------------------------------------------------------
# Models and testbench
# ------------------------------------------------------------------------------
model:
	$(MAKE) -C model

# One run for each plusargs entry of the bench, with the clock's period last;
# a run passes on BENCH PASS alone, without a simulator error or BENCH FAIL,
# and a failed run shows its first failed assertion
bench:
	@mkdir -p build/bench
	@python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' | { \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',_'); \
	    $(SIM_RUN) $(BENCH_FLAGS) $(RTL_FILES) tb/models/*.v $(BENCH_FILES) --top $(BENCH_TOP) \
	        $$plusargs +period_ns=$(PERIOD_NS) > build/bench/$$name.log 2>&1 \
	        && grep -q "^BENCH PASS" build/bench/$$name.log && ! grep -q "BENCH FAIL" build/bench/$$name.log; \
	    status=$$?; \
	    printf '%-64s %s\n' "$$plusargs" "$$(grep "^BENCH" build/bench/$$name.log | tail -n 1)"; \
	    [ $$status -eq 0 ] || { grep -m 1 "$(SIM_ERROR)" build/bench/$$name.log | sed 's/^/    /'; failed=1; }; \
	done; \
	[ -z "$$failed" ]; }

# Enabled and clocked cycles of each SRAM on the workload run, from the
# counters that checks/sram_duty.sv binds into every bank
sram_duty:
	@mkdir -p build/bench
	@$(SIM_RUN) $(BENCH_FLAGS) $(RTL_FILES) tb/models/*.v $(BENCH_FILES) checks/sram_duty.sv --top $(BENCH_TOP) \
	    +test=workload +period_ns=$(PERIOD_NS) > build/bench/sram_duty.log 2>&1 \
	    && grep -q "^BENCH PASS" build/bench/sram_duty.log \
	    || { echo "FAIL sram_duty: the workload run failed, see build/bench/sram_duty.log"; exit 1; }
	@awk '/^DUTY/ { \
	    split($$2, path, "."); bank = path[3] "." path[4]; \
	    printf "%-22s %-7s %6d %6d %6d %6.1f%% %6.1f%%\n", bank, "bucket", $$3, $$4, $$5, 100 * $$4 / $$3, 100 * $$5 / $$3; \
	    printf "%-22s %-7s %6d %6d %6d %6.1f%% %6.1f%%\n", bank, "entry", $$3, $$6, $$7, 100 * $$6 / $$3, 100 * $$7 / $$3; \
	    cycles += 2 * $$3; enabled += $$4 + $$6; clocked += $$5 + $$7 } \
	    BEGIN { printf "%-22s %-7s %6s %6s %6s %7s %7s\n", "bank", "macro", "cycles", "ce_in", "clock", "ce_in", "clock" } \
	    END { if (!cycles) { print "FAIL sram_duty: no counts"; exit 1 } \
	          printf "%-30s %6d %6d %6d %6.1f%% %6.1f%%\n", "all 16 macros", cycles, enabled, clocked, \
	          100 * enabled / cycles, 100 * clocked / cycles }' build/bench/sram_duty.log

# Buffer, port and hold counts of each rate window, from the workload run
# with the trace bind of tb/buffer_trace.sv beside the bench files
rate_trace:
	@mkdir -p build/bench
	@$(SIM_RUN) $(BENCH_FLAGS) $(RTL_FILES) tb/models/*.v $(BENCH_FILES) tb/buffer_trace.sv --top $(BENCH_TOP) \
	    +test=workload +period_ns=$(PERIOD_NS) > build/bench/rate_trace.log 2>&1 \
	    && grep -q "^BENCH PASS" build/bench/rate_trace.log && ! grep -q "BENCH FAIL" build/bench/rate_trace.log \
	    || { echo "FAIL rate_trace: the workload run failed, see build/bench/rate_trace.log"; exit 1; }
	@python3 tb/window_counts.py build/bench/rate_trace.log > build/bench/rate_trace.txt \
	    && grep -q "^Window" build/bench/rate_trace.txt \
	    || { echo "FAIL rate_trace: no table from build/bench/rate_trace.log"; exit 1; }
	@cat build/bench/rate_trace.txt

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------
tool_versions:
	@$(TOOL_VERSIONS)

# Tools of the machine that CI needs and no registry offers
tool_check:
	@for tool in signoff $(CI_TOOLS) verilator yosys yosys-abc openroad; do \
	    command -v $$tool >/dev/null 2>&1 || { echo "CI: $$tool is not installed" >&2; exit 1; }; \
	done

clean_flow:
	rm -rf $(FLOW_DIR) $(STAMP_DIR)

.PHONY: synth unit_table power_groups pin_table outline floorplan place place_report region_report routing_budget place_check floorplan_check \
        equivalence proofs $(addprefix proof_,$(PROOFS)) early ci-signoff ci $(addprefix ci-job-,$(CI_JOBS)) signoff model bench sram_duty rate_trace \
        tool_versions tool_check clean_flow
