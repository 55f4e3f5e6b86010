SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# DESIGN
DESIGN_JSON ?= design.json
BUILD ?= build
# A Python with KLayout's module, for the GDS scripts
PYTHON_EXE ?= python3
design = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))$(1)))')
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(call design,["files"])
RTL_INCLUDES := $(call design,["inc"])
RTL_HEADERS := $(wildcard $(addsuffix /*.vh,$(RTL_INCLUDES)) $(addsuffix /*.svh,$(RTL_INCLUDES)))
CLOCK_PORTS := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"]))')

# KIT
PDK_LIBS := $(PDK_ROOT)/sky130A/libs.ref
LIB_SLOW := $(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TYPICAL := $(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST := $(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
RC_SCRIPT := $(PLATFORM)/setRC.tcl
TRACKS_SCRIPT := $(PLATFORM)/make_tracks.tcl
RCX_RULES := $(PLATFORM)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM)/sky130hd.lyt
KLAYOUT_PROPERTIES := $(PLATFORM)/sky130hd.lyp
CELL_GDS := $(PDK_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEF_SOURCE := $(PDK_LIBS)/sky130_sram_macros/lef/$(SRAM).lef
SRAM_LIB_SOURCE := $(PDK_LIBS)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_GDS := $(PDK_LIBS)/sky130_sram_macros/gds/$(SRAM).gds

# RUN-TIME COPIES
KIT := $(BUILD)/kit
SRAM_LEF := $(KIT)/$(SRAM).lef
SRAM_LIB := $(KIT)/$(SRAM)_TT_1p8V_25C.lib
CELL_LIST := $(BUILD)/cells/dont_use.txt

# STAGE RESULTS
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/floorplan.odb
PLACE_DB := $(BUILD)/place/placed.odb
CTS_DB := $(BUILD)/cts/cts.odb
GROUTE_DB := $(BUILD)/groute/groute.odb
ROUTE_DB := $(BUILD)/route/route.odb
ECO_DB := $(BUILD)/eco/eco.odb
FINAL_DB := $(BUILD)/final/$(TOP).odb
FINAL_GDS := $(BUILD)/final/$(TOP).gds

SYNTH_RECIPE ?=
THREADS := 4
ROUTE_THREADS := 8

export BUILD TOP RTL_FILES RTL_INCLUDES LIB_SLOW LIB_TYPICAL LIB_FAST TECH_LEF CELL_LEF RC_SCRIPT TRACKS_SCRIPT RCX_RULES
export SRAM SRAM_LEF SRAM_LIB CELL_LIST SYNTH_RECIPE THREADS
export YOSYS_MAX_THREADS := 1

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_ROUTE := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
TOOLS := $(shell yosys -V; openroad -version)

.PHONY: all synth floorplan place cts groute route eco final check-floorplan audit test-checks clean FORCE
all: place
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB) $(BUILD)/place/placed.png
cts: $(CTS_DB)
groute: $(GROUTE_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB) $(FINAL_GDS)

# A stage reruns when the content of its inputs changes. Each stamp holds the
# hashes of its inputs and is rewritten only when they differ. The new stamp
# is written under a name of its own shell, because the CI lanes check the
# same stamps at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ sha256sum $(filter-out FORCE,$^); echo "$(TOOLS) $(1)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@D): inputs changed"; fi
endef

time_log = /usr/bin/time -f "$(1): %e s, %M kB peak" -o $(BUILD)/$(1)/time.txt

# CELL LIST
AUDIT = python3 scripts/audit_cells.py --list $(CELL_LIST) $(addprefix --liberty ,$(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST)) \
	$(addprefix --clock ,$(CLOCK_PORTS))

$(BUILD)/cells/inputs.sha256: scripts/cell_list.py $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST) FORCE
	$(call stamp)

$(CELL_LIST): $(BUILD)/cells/inputs.sha256
	python3 scripts/cell_list.py --out $@ --table $(BUILD)/cells/dont_use.tsv $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST)

# SRAM VIEWS
$(KIT)/inputs.sha256: $(SRAM_LEF_SOURCE) $(SRAM_LIB_SOURCE) FORCE
	$(call stamp)

# The SRAM's LEF has no antenna values, so its inputs get a gate area for the
# antenna checker and repair to see.
$(SRAM_LEF): $(KIT)/inputs.sha256
	sed '/^ *DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(SRAM_LEF_SOURCE) > $@
	test $$(grep -c 'ANTENNAGATEAREA' $@) -eq $$(grep -c 'DIRECTION INPUT' $@)

# The 0.04 ns limit on the address and mask pins lies below what any cell
# drives and stops repair_design. The flow's copy drops it, so that the view's
# 0.5 ns default and the SDC's limit hold those pins.
$(SRAM_LIB): $(KIT)/inputs.sha256
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_LIB_SOURCE) > $@
	! grep -q 'max_transition *: *0\.04' $@

# SYNTHESIS
$(BUILD)/synth/inputs.sha256: flow/synth.tcl flow/settings/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(RTL_HEADERS) \
		$(CELL_LIST) $(SRAM_LIB) $(LIB_SLOW) FORCE
	$(call stamp,$(SYNTH_RECIPE))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	$(call time_log,synth) $(YOSYS) -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl > /dev/null
	$(AUDIT) $@ | tee $(BUILD)/synth/audit.txt

# FLOORPLAN
$(BUILD)/floorplan/inputs.sha256: flow/floorplan.tcl flow/common.tcl flow/settings/floorplan.tcl $(SYNTH_NETLIST) \
		$(CELL_LIST) $(SRAM_LEF) $(SRAM_LIB) $(TECH_LEF) $(CELL_LEF) $(TRACKS_SCRIPT) $(LIB_SLOW) FORCE
	$(call stamp)

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha256
	$(call time_log,floorplan) $(OPENROAD) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl > /dev/null
	$(AUDIT) $(BUILD)/floorplan/$(TOP).v | tee $(BUILD)/floorplan/audit.txt

# PLACEMENT
$(BUILD)/place/inputs.sha256: flow/place.tcl flow/sram_registers.tcl flow/scan_chains.tcl flow/common.tcl flow/settings/floorplan.tcl flow/settings/place.tcl $(FLOORPLAN_DB) \
		constraints/func.sdc constraints/shift.sdc $(RC_SCRIPT) $(LIB_SLOW) $(LIB_FAST) FORCE
	$(call stamp)

$(PLACE_DB): $(BUILD)/place/inputs.sha256
	$(call time_log,place) $(OPENROAD) -log $(BUILD)/place/place.log flow/place.tcl > /dev/null
	$(AUDIT) $(BUILD)/place/$(TOP).v | tee $(BUILD)/place/audit.txt

$(BUILD)/place/placed.png: $(PLACE_DB) flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/place/image.log flow/image.tcl > /dev/null

# CLOCK TREE
$(BUILD)/cts/inputs.sha256: flow/cts.tcl flow/clock_trunk.tcl flow/report.tcl flow/common.tcl \
		flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/cts.tcl $(PLACE_DB) \
		constraints/func.sdc constraints/shift.sdc $(RC_SCRIPT) $(LIB_SLOW) $(LIB_FAST) FORCE
	$(call stamp)

$(CTS_DB): $(BUILD)/cts/inputs.sha256
	$(call time_log,cts) $(OPENROAD) -log $(BUILD)/cts/cts.log flow/cts.tcl > /dev/null
	$(AUDIT) $(BUILD)/cts/$(TOP).v | tee $(BUILD)/cts/audit.txt

# GLOBAL ROUTING
$(BUILD)/groute/inputs.sha256: flow/groute.tcl flow/report.tcl flow/common.tcl \
		flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl $(CTS_DB) \
		constraints/func.sdc $(RC_SCRIPT) $(LIB_SLOW) $(LIB_FAST) FORCE
	$(call stamp)

$(GROUTE_DB): $(BUILD)/groute/inputs.sha256
	$(call time_log,groute) $(OPENROAD) -log $(BUILD)/groute/groute.log flow/groute.tcl > /dev/null

# DETAILED ROUTING
$(BUILD)/route/inputs.sha256: flow/route.tcl flow/common.tcl flow/settings/floorplan.tcl flow/settings/route.tcl $(GROUTE_DB) \
		constraints/func.sdc $(RC_SCRIPT) $(LIB_SLOW) $(LIB_FAST) FORCE
	$(call stamp)

$(ROUTE_DB): $(BUILD)/route/inputs.sha256
	THREADS=$(ROUTE_THREADS) $(call time_log,route) $(OPENROAD_ROUTE) -log $(BUILD)/route/route.log flow/route.tcl > /dev/null
	$(AUDIT) $(BUILD)/route/$(TOP).v | tee $(BUILD)/route/audit.txt

# ECO
# Repair on the routed wires with the shift constraints and then with the
# functional ones, each in a session of its own and each followed by a route.
# The shift session repairs hold and removal under the shift constraints,
# which the functional ones hide. The functional session comes last, so that
# setup is repaired on the wires that the last route leaves (in r22 the shift
# session's route took functional setup from +0.170 to -0.643 ns).
ECO_MODES ?= shift func
ECO_SETTINGS := $(addprefix flow/settings/,floorplan.tcl place.tcl cts.tcl route.tcl eco.tcl)
$(BUILD)/eco/inputs.sha256: flow/eco.tcl flow/eco_long_nets.tcl flow/eco_extract.tcl flow/common.tcl $(ECO_SETTINGS) $(ROUTE_DB) \
		constraints/func.sdc constraints/shift.sdc $(RC_SCRIPT) $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST) FORCE
	$(call stamp,$(ECO_MODES))

$(ECO_DB): $(BUILD)/eco/inputs.sha256
	rm -f $(BUILD)/eco/rejected.txt
	input=$(ROUTE_DB); \
	netlist=$(BUILD)/route/$(TOP).v; \
	for mode in $(ECO_MODES); do \
		output=$(BUILD)/eco/$$mode.odb; \
		ECO_MODE=$$mode EXTRACT_DB=$$input EXTRACT_NAME=$${mode}_before \
			$(OPENROAD) -log $(BUILD)/eco/$${mode}_before.log flow/eco_extract.tcl > /dev/null || exit 1; \
		ECO_MODE=$$mode ECO_INPUT=$$input ECO_OUTPUT=$$output THREADS=$(ROUTE_THREADS) \
			$(OPENROAD_ROUTE) -log $(BUILD)/eco/$$mode.log flow/eco.tcl > /dev/null; \
		status=$$?; \
		if [ $$status -eq 3 ]; then \
			echo "eco: the $$mode repair was rejected, and $$input goes on unrepaired" | tee -a $(BUILD)/eco/rejected.txt; \
			cp $$input $$output; \
			cp $$netlist $(BUILD)/eco/$$mode.v; \
		elif [ $$status -ne 0 ]; then \
			exit 1; \
		fi; \
		netlist=$(BUILD)/eco/$$mode.v; \
		ECO_MODE=$$mode EXTRACT_DB=$$output EXTRACT_NAME=$${mode}_after \
			$(OPENROAD) -log $(BUILD)/eco/$${mode}_after.log flow/eco_extract.tcl > /dev/null || exit 1; \
		input=$$output; \
	done
	ECO_MODE=func EXTRACT_DB=$(BUILD)/eco/$(lastword $(ECO_MODES)).odb EXTRACT_NAME=func_final \
		$(OPENROAD) -log $(BUILD)/eco/func_final.log flow/eco_extract.tcl > /dev/null
	cp $(BUILD)/eco/$(lastword $(ECO_MODES)).odb $@
	cat $(foreach mode,$(ECO_MODES),$(BUILD)/eco/$(mode)_repair.rpt $(BUILD)/eco/$(mode)_after.rpt) \
		$(BUILD)/eco/func_final.rpt > $(BUILD)/eco/summary.rpt
	if [ -f $(BUILD)/eco/rejected.txt ]; then cat $(BUILD)/eco/rejected.txt >> $(BUILD)/eco/summary.rpt; fi
	$(AUDIT) $(addprefix $(BUILD)/eco/,$(addsuffix .v,$(ECO_MODES))) \
		| tee $(BUILD)/eco/audit.txt

# FINAL RESULTS
$(BUILD)/final/inputs.sha256: flow/final.tcl flow/report.tcl flow/common.tcl flow/settings/cts.tcl $(ECO_DB) \
		constraints/func.sdc $(RCX_RULES) $(LIB_SLOW) $(LIB_FAST) FORCE
	$(call stamp)

$(FINAL_DB): $(BUILD)/final/inputs.sha256
	QT_QPA_PLATFORM=offscreen $(call time_log,final) $(OPENROAD) -log $(BUILD)/final/final.log flow/final.tcl > /dev/null
	$(AUDIT) $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).pg.v | tee $(BUILD)/final/audit.txt

# The GDS is streamed from the final DEF, with the standard cells' and the SRAM's layouts.
# NPC gaps under 0.27 um between neighbouring cells are merged in the top cell.
# The table lists the masters whose NPC stands back from a side edge.
$(BUILD)/final/gds.sha256: flow/gds.py scripts/npc_edges.py $(FINAL_DB) $(KLAYOUT_TECH) $(KLAYOUT_PROPERTIES) \
		$(CELL_GDS) $(CELL_LEF) $(SRAM_GDS) FORCE
	$(call stamp)

$(FINAL_GDS): $(BUILD)/final/gds.sha256
	$(PYTHON_EXE) scripts/npc_edges.py --gds $(CELL_GDS) --lef $(CELL_LEF) --out $(BUILD)/final/npc_edges.tsv \
		| tee $(BUILD)/final/npc_edges.log
	$(PYTHON_EXE) flow/gds.py --top $(TOP) --def $(BUILD)/final/$(TOP).def \
		--tech $(KLAYOUT_TECH) --properties $(KLAYOUT_PROPERTIES) \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
		--gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@ | tee $(BUILD)/final/gds.log

# CHECKS
check-floorplan: $(FLOORPLAN_DB) $(PLACE_DB)
	CHECK_DB=$(FLOORPLAN_DB) $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(PLACE_DB) $(OPENROAD) scripts/check_floorplan.tcl

audit: $(SYNTH_NETLIST) $(FLOORPLAN_DB) $(PLACE_DB)
	$(AUDIT) $(SYNTH_NETLIST) $(BUILD)/floorplan/$(TOP).v $(BUILD)/place/$(TOP).v

# Each bad input must make its check fail.
test-checks: $(CELL_LIST) $(PLACE_DB)
	@mkdir -p $(BUILD)/checks
	if $(AUDIT) tests/cases/audit_excluded_cell.v > $(BUILD)/checks/audit_excluded_cell.txt; then \
		echo "tests/cases/audit_excluded_cell.v: the audit passed an excluded cell"; exit 1; \
	fi
	grep "^audit_cells: FAIL tests/cases/audit_excluded_cell.v: 2 excluded cells" $(BUILD)/checks/audit_excluded_cell.txt || \
		{ cat $(BUILD)/checks/audit_excluded_cell.txt; echo "the audit did not fail on the excluded cells"; exit 1; }
	@# The case holds exactly three clock cells off the clock network, one of them a clkbuf_16.
	$(AUDIT) tests/cases/audit_clock_cells.v | tee $(BUILD)/checks/audit_clock_cells.txt
	grep -q "; 3 clock cells on signal nets, 1 of them above drive 6$$" $(BUILD)/checks/audit_clock_cells.txt || \
		{ echo "tests/cases/audit_clock_cells.v: the audit did not count 3 clock cells on signal nets"; exit 1; }
	if $(PYTHON_EXE) scripts/npc_edges.py --gds $(CELL_GDS) --lef tests/cases/npc_edges_no_layout.lef \
			--out $(BUILD)/checks/npc_edges_no_layout.tsv > $(BUILD)/checks/npc_edges_no_layout.txt 2>&1; then \
		echo "tests/cases/npc_edges_no_layout.lef: the NPC edge scan passed a LEF without layouts"; exit 1; \
	fi
	@# A crash, such as a Python without the klayout module, is not the failure asked for.
	grep -q "^npc_edges: FAIL no macro of" $(BUILD)/checks/npc_edges_no_layout.txt || \
		{ cat $(BUILD)/checks/npc_edges_no_layout.txt; echo "the NPC edge scan did not fail on its bad input"; exit 1; }
	for case in tests/cases/floorplan_*.tcl; do \
		if CHECK_DB=$(PLACE_DB) CHECK_FLOORPLAN_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl; then \
			echo "$$case: the check passed a bad floorplan"; exit 1; \
		fi; \
	done

# CONTINUOUS INTEGRATION
CI_STEPS := model generated function gated-clock test-gated-clock place early check-floorplan test-checks audit scan-shift \
	reset-xcheck test-scan-shift test-reset-xcheck test-bench-latency
SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_LOGS := $(BUILD)/ci/logs

# CI LANES
# Lanes run side by side and the steps of a lane one after another, each step
# with its own log. The benches read tests/cases, which the generated step
# writes again, so the lanes start once the first steps are done. The placed
# lanes start when the place step has passed, and their steps fail unrun if
# it has not. Placement takes 4 threads, the functional run 8, and the gated
# clock check and the latency cases 3 each. On the placed database the early
# run takes 4, OpenROAD 4 and each simulation one.
CI_FIRST := model generated
CI_LANES := function gated-clock,test-gated-clock,test-reset-xcheck,test-bench-latency
CI_PLACED_LANES := early check-floorplan,test-checks reset-xcheck scan-shift,test-scan-shift audit
CI_FUNCTION_JOBS := 8
CI_EARLY_JOBS := 4
comma := ,
ci_lane_steps = $(subst $(comma), ,$(1))

# Called through a variable, so that make -n prints the lanes instead of running them.
CI_MAKE = $(MAKE) --no-print-directory

ci:
	@test "$(sort $(CI_STEPS))" = "$(sort place $(call ci_lane_steps,$(CI_FIRST) $(CI_LANES) $(CI_PLACED_LANES)))" || \
		{ echo "ci: CI_STEPS and the lanes name different steps"; exit 1; }
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@run() { \
		for step in $${1//,/ }; do \
			start=$$(date +%s); \
			$(CI_MAKE) ci-$$step > $(CI_LOGS)/$$step.log 2>&1; \
			status=$$?; \
			echo $$status > $(CI_LOGS)/$$step.status; \
			echo "ci: $$step $$([ $$status = 0 ] && echo passed || echo FAILED) in $$(($$(date +%s) - start)) s"; \
		done; \
	}; \
	for lane in $(CI_FIRST); do run $$lane; done; \
	for lane in $(CI_LANES); do run $$lane & done; \
	{ \
		run place; \
		if [ "$$(cat $(CI_LOGS)/place.status)" = 0 ]; then \
			for lane in $(CI_PLACED_LANES); do run $$lane & done; \
			wait; \
		else \
			for step in $(call ci_lane_steps,$(CI_PLACED_LANES)); do \
				echo "ci: not run, because the place step failed" > $(CI_LOGS)/$$step.log; \
				echo 1 > $(CI_LOGS)/$$step.status; \
			done; \
		fi; \
	} & \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		cat $(CI_LOGS)/$$step.log; \
		if [ "$$(cat $(CI_LOGS)/$$step.status)" = 0 ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/

# Generated tables and vectors must equal what their generators write now.
ci-generated:
	python3 model/taps.py | diff -q - rtl/decimator_taps.vh
	python3 model/twiddles.py | diff -q - rtl/fft_twiddles.vh
	python3 model/nco_table.py | diff -q - rtl/nco_table.vh
	python3 model/make_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_FUNCTION_JOBS) --out $(BUILD)/ci/function

ci-place: $(PLACE_DB) $(BUILD)/place/placed.png

ci-early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DB) -j $(CI_EARLY_JOBS) --out $(BUILD)/ci/early

ci-check-floorplan: check-floorplan
ci-test-checks: test-checks
ci-audit: audit
ci-scan-shift: scan-shift
ci-reset-xcheck: reset-xcheck
ci-test-scan-shift: test-scan-shift
ci-test-reset-xcheck: test-reset-xcheck
ci-gated-clock: gated-clock
ci-test-gated-clock: test-gated-clock
ci-test-bench-latency: test-bench-latency

clean:
	rm -rf $(BUILD)/cells $(BUILD)/kit $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/groute $(BUILD)/route \
		$(BUILD)/eco $(BUILD)/final

# SCAN, RESET AND CLOCK TREE CHECKS
CHECKS := $(BUILD)/checks
CHECK_CASES := $(CHECKS)/cases
SCAN_NETLIST ?= $(BUILD)/place/$(TOP).v
XCHECK_NETLIST ?= $(BUILD)/place/$(TOP).v
CLOCK_DB ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).odb) $(BUILD)/cts/cts.odb)
# A routed database is measured on the views' SPEF from the kit's rules; the
# final stage's own SPEF comes from the platform's rules and reads about 0.17 ns
# earlier at ss.
CLOCK_SPEF_SS ?= $(if $(filter $(BUILD)/final/%,$(CLOCK_DB)),$(BUILD)/views/$(TOP)_max.spef)
CLOCK_SPEF_FF ?= $(if $(filter $(BUILD)/final/%,$(CLOCK_DB)),$(BUILD)/views/$(TOP)_min.spef)
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 2
RTL_FOLDERS := $(sort $(patsubst %/,%,$(dir $(RTL_FILES))) $(RTL_INCLUDES))

.PHONY: scan-shift reset-xcheck reset-xcheck-rtl reset-xcheck-netlist clock-report gated-clock
.PHONY: test-scan-shift test-reset-xcheck test-clock-report test-gated-clock test-bench-latency

scan-shift:
	@mkdir -p $(CHECKS)
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --out $(CHECKS)/scan_shift | tee $(CHECKS)/scan_shift.txt

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl:
	@mkdir -p $(CHECKS)
	python3 scripts/reset_xcheck.py --out $(CHECKS)/reset_xcheck/rtl | tee $(CHECKS)/reset_xcheck_rtl.txt

reset-xcheck-netlist:
	@mkdir -p $(CHECKS)
	python3 scripts/reset_xcheck.py --netlist $(XCHECK_NETLIST) --out $(CHECKS)/reset_xcheck/netlist \
		| tee $(CHECKS)/reset_xcheck_netlist.txt

# Every bench run on the RTL, with each gated clock watched for edges while its unit is idle.
gated-clock:
	@mkdir -p $(CHECKS)
	python3 scripts/gated_clock.py --out $(CHECKS)/gated_clock/rtl | tee $(CHECKS)/gated_clock.txt

clock-report: $(SRAM_LIB)
	@mkdir -p $(CHECKS)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF_SS=$(CLOCK_SPEF_SS) CLOCK_SPEF_FF=$(CLOCK_SPEF_FF) $(CHECK_OPENROAD) scripts/clock_tree_report.tcl \
		| grep -v 'STA-1140' | tee $(CHECKS)/clock_report.txt

# Each bad input must make its check fail, and for the reason it was made for.
test-scan-shift:
	for case in tests/cases/scan_shift_*.sed; do \
		name=$$(basename $$case .sed); \
		mkdir -p $(CHECK_CASES)/$$name; \
		sed -f $$case $(SCAN_NETLIST) > $(CHECK_CASES)/$$name/$(TOP).v; \
		if cmp -s $(SCAN_NETLIST) $(CHECK_CASES)/$$name/$(TOP).v; then echo "$$case: changes nothing"; exit 1; fi; \
		if python3 scripts/scan_shift.py $(CHECK_CASES)/$$name/$(TOP).v --out $(CHECK_CASES)/$$name \
				> $(CHECK_CASES)/$$name/check.txt; then \
			echo "$$case: the scan shift check passed a bad netlist"; exit 1; \
		fi; \
		grep -q 'FAIL chain' $(CHECK_CASES)/$$name/check.txt || { cat $(CHECK_CASES)/$$name/check.txt; exit 1; }; \
		echo "$$case: $$(grep -m1 'FAIL chain' $(CHECK_CASES)/$$name/check.txt)"; \
	done

test-reset-xcheck:
	for case in tests/cases/reset_xcheck_*.sed; do \
		name=$$(basename $$case .sed); \
		rm -rf $(CHECK_CASES)/$$name; \
		mkdir -p $(CHECK_CASES)/$$name; \
		cp -r $(RTL_FOLDERS) $(CHECK_CASES)/$$name/; \
		sed -i -f $$case $(addprefix $(CHECK_CASES)/$$name/,$(RTL_FILES)); \
		changed=0; \
		for file in $(RTL_FILES); do cmp -s $$file $(CHECK_CASES)/$$name/$$file || changed=1; done; \
		if [ $$changed = 0 ]; then echo "$$case: changes nothing"; exit 1; fi; \
		if python3 scripts/reset_xcheck.py --root $(CHECK_CASES)/$$name --out $(CHECK_CASES)/$$name/sim --cycles 1000 \
				> $(CHECK_CASES)/$$name/check.txt; then \
			echo "$$case: the reset check passed an unreset control flop"; exit 1; \
		fi; \
		grep -q 'FAIL at' $(CHECK_CASES)/$$name/check.txt || { cat $(CHECK_CASES)/$$name/check.txt; exit 1; }; \
		echo "$$case: $$(grep -m1 'FAIL at' $(CHECK_CASES)/$$name/check.txt)"; \
	done

# A gate held open by its test enable must fail the gated clock check.
test-gated-clock:
	for case in tests/cases/gated_clock_*.sed; do \
		name=$$(basename $$case .sed); \
		rm -rf $(CHECK_CASES)/$$name; \
		mkdir -p $(CHECK_CASES)/$$name; \
		cp -r $(RTL_FOLDERS) $(CHECK_CASES)/$$name/; \
		sed -i -f $$case $(addprefix $(CHECK_CASES)/$$name/,$(RTL_FILES)); \
		changed=0; \
		for file in $(RTL_FILES); do cmp -s $$file $(CHECK_CASES)/$$name/$$file || changed=1; done; \
		if [ $$changed = 0 ]; then echo "$$case: changes nothing"; exit 1; fi; \
		if python3 scripts/gated_clock.py --root $(CHECK_CASES)/$$name --out $(CHECK_CASES)/$$name/sim --test +test=workload \
				> $(CHECK_CASES)/$$name/check.txt; then \
			echo "$$case: the gated clock check passed a gate held open"; exit 1; \
		fi; \
		grep -q 'gated clock of' $(CHECK_CASES)/$$name/check.txt || { cat $(CHECK_CASES)/$$name/check.txt; exit 1; }; \
		echo "$$case: $$(grep -m1 'gated clock of' $(CHECK_CASES)/$$name/check.txt)"; \
	done

# A coefficient acknowledge one clk_samp cycle late, and the bench's old figure
# of five or six clk_cfg edges for coefficient accesses, must each fail the
# register port's latency check. The registers run holds the most coefficient
# accesses to the exact figure.
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES := $(call design,["bench"]["files"])
BENCH_FOLDERS := $(sort $(patsubst %/,%,$(dir $(BENCH_FILES))))
SAMP_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
SIM_MODELS := $(PDK_LIBS)/sky130_fd_sc_hd/verilog/primitives.v $(PDK_LIBS)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL := $(PDK_LIBS)/sky130_sram_macros/verilog/$(SRAM).v
LATENCY_RUN := +test=registers
# The model is compiled without optimization, which halves the C++ build for a run of a few seconds.
VERILATE_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

test-bench-latency:
	@mkdir -p $(CHECK_CASES)
	sed 's/parameter *VERBOSE *= *1/parameter VERBOSE = 0/' $(SRAM_MODEL) > $(CHECK_CASES)/$(SRAM).v
	grep -q 'parameter VERBOSE = 0' $(CHECK_CASES)/$(SRAM).v
	for case in tests/cases/bench_latency_*.sed; do \
		name=$$(basename $$case .sed); \
		rm -rf $(CHECK_CASES)/$$name; \
		mkdir -p $(CHECK_CASES)/$$name; \
		cp -r $(RTL_FOLDERS) $(BENCH_FOLDERS) $(CHECK_CASES)/$$name/; \
		sed -i -f $$case $(addprefix $(CHECK_CASES)/$$name/,$(RTL_FILES) $(BENCH_FILES)); \
		changed=0; \
		for file in $(RTL_FILES) $(BENCH_FILES); do cmp -s $$file $(CHECK_CASES)/$$name/$$file || changed=1; done; \
		if [ $$changed = 0 ]; then echo "$$case: changes nothing"; exit 1; fi; \
		$(VERILATE_BENCH) --Mdir $(CHECK_CASES)/$$name/obj --top-module $(BENCH_TOP) -o bench \
			$(addprefix -I$(CHECK_CASES)/$$name/,$(RTL_INCLUDES)) $(addprefix $(CHECK_CASES)/$$name/,$(BENCH_FILES) $(RTL_FILES)) \
			$(CHECK_CASES)/$(SRAM).v $(SIM_MODELS) > $(CHECK_CASES)/$$name/build.log 2>&1 || \
			{ tail -20 $(CHECK_CASES)/$$name/build.log; echo "$$case: the bench did not build"; exit 1; }; \
		$(CHECK_CASES)/$$name/obj/bench $(LATENCY_RUN) +period_ns=$(SAMP_PERIOD_NS) > $(CHECK_CASES)/$$name/check.txt 2>&1; \
		if ! grep -q '^BENCH FAIL$$' $(CHECK_CASES)/$$name/check.txt; then \
			tail -5 $(CHECK_CASES)/$$name/check.txt; echo "$$case: no BENCH FAIL from the bench"; exit 1; \
		fi; \
		grep -q 'cfg_ack for a .* clk_cfg edge after the accepting edge' $(CHECK_CASES)/$$name/check.txt || \
			{ cat $(CHECK_CASES)/$$name/check.txt; exit 1; }; \
		echo "$$case: $$(grep -m1 'cfg_ack for a' $(CHECK_CASES)/$$name/check.txt)"; \
		grep 'coefficient accesses held' $(CHECK_CASES)/$$name/check.txt; \
	done

# The placed database has no clock tree, which the report must refuse. A
# detour into one SRAM clock pin must show as that pin's late arrival.
test-clock-report: $(SRAM_LIB)
	@mkdir -p $(CHECK_CASES)
	if CLOCK_DB=$(PLACE_DB) $(CHECK_OPENROAD) scripts/clock_tree_report.tcl > $(CHECK_CASES)/clock_report_placed.txt; then \
		echo "$(PLACE_DB): the clock report passed a database without a tree"; exit 1; \
	fi
	grep 'FAIL.*no clock tree' $(CHECK_CASES)/clock_report_placed.txt
	for case in tests/cases/clock_report_*.tcl; do \
		report=$(CHECK_CASES)/$$(basename $$case .tcl).txt; \
		if CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT_CASE=$$case $(CHECK_OPENROAD) scripts/clock_tree_report.tcl > $$report; then \
			echo "$$case: the clock report passed a slow branch"; exit 1; \
		fi; \
		grep -E '^clk_samp +ss +all .* u_reorder\.u_ram\.u_macro/clk0$$' $$report || { cat $$report; exit 1; }; \
	done

# HAND-OFF VIEWS
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
READBACK := $(BUILD)/readback
CHECK_STA := sta -no_init -no_splash -exit -threads 2

.PHONY: views test-views signoff signoff-checks
views: $(VIEWS)/readback.txt

$(VIEWS)/inputs.sha256: flow/views.tcl flow/common.tcl $(FINAL_DB) $(FINAL_GDS) constraints/func.sdc constraints/shift.sdc \
		scripts/cell_list.py $(CELL_LIST) $(SRAM_LEF) $(SRAM_LIB) $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST) FORCE
	$(call stamp)

$(VIEWS)/audit.txt: $(VIEWS)/inputs.sha256
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(OPENROAD) -log $(VIEWS)/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done
	cp $(FINAL_GDS) $(VIEWS)/$(TOP).gds
	cp constraints/func.sdc constraints/shift.sdc scripts/cell_list.py $(CELL_LIST) $(VIEWS)/
	$(AUDIT) $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v | tee $@

# Each view is read back by the program that consumes it, and every read-back
# adds one line per view. The record is kept only when all of them pass.
readback_abstract = READBACK_VIEWS=$(1) READBACK_WORK=$(2) READBACK_OUT=$(3) \
	$(CHECK_OPENROAD) scripts/readback_views.tcl > $(2)/abstract.log
readback_netlist = READBACK_VIEWS=$(1) READBACK_OUT=$(3) READBACK_MODE=$(4) \
	$(CHECK_STA) scripts/readback_netlist.tcl > $(2)/netlist_$(4).log
readback_gds = $(PYTHON_EXE) scripts/readback_gds.py --gds $(1)/$(TOP).gds --lef $(1)/$(TOP).lef --top $(TOP) \
	--tech $(KLAYOUT_TECH) --out $(3) $(4) > $(2)/gds.log
readback_cells = python3 $(1)/cell_list.py --out $(2)/dont_use.txt --table $(2)/dont_use.tsv $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST) \
		> $(2)/cell_list.log && cmp -s $(2)/dont_use.txt $(1)/$(notdir $(CELL_LIST)) \
	&& echo "cell_list.py: PASS derives $(notdir $(CELL_LIST)) again from the installed Liberty, line for line" >> $(3) \
	|| { echo "cell_list.py: FAIL its list from the installed Liberty differs from $(notdir $(CELL_LIST))" >> $(3); false; }

$(VIEWS)/readback.txt: $(VIEWS)/audit.txt scripts/readback_views.tcl scripts/readback_netlist.tcl scripts/readback_gds.py
	@mkdir -p $(READBACK)
	rm -f $@ $@.new
	failed=0; \
	$(call readback_abstract,$(VIEWS),$(READBACK),$@.new) || failed=1; \
	$(call readback_netlist,$(VIEWS),$(READBACK),$@.new,func) || failed=1; \
	$(call readback_netlist,$(VIEWS),$(READBACK),$@.new,shift) || failed=1; \
	$(call readback_gds,$(VIEWS),$(READBACK),$@.new) || failed=1; \
	$(call readback_cells,$(VIEWS),$(READBACK),$@.new) || failed=1; \
	cat $@.new; \
	test $$failed -eq 0
	mv $@.new $@

# Each case is a sed script that spoils one view. It is applied to that view,
# or to the one after the second colon, and every read-back of the view must
# fail on the result.
VIEW_CASES := \
	lef_pin_moved:$(TOP).lef \
	liberty_clock_renamed:$(TOP)_ss_100C_1v60.lib \
	liberty_fast_from_slow:$(TOP)_ff_n40C_1v95.lib:$(TOP)_ss_100C_1v60.lib \
	spef_net_dropped:$(TOP)_max.spef \
	netlist_instance_dropped:$(TOP).v \
	netlist_unknown_cell:$(TOP).pg.v \
	sdc_port_renamed:func.sdc \
	sdc_shift_hop_removed:shift.sdc \
	cells_unknown:$(notdir $(CELL_LIST))

test-views: $(VIEWS)/readback.txt
	for entry in $(VIEW_CASES); do \
		IFS=: read name target origin <<< "$$entry"; \
		case=tests/cases/views_$$name.sed; \
		folder=$(READBACK)/cases/$$name; \
		rm -rf $$folder; mkdir -p $$folder/views; \
		for file in $(VIEWS)/*; do ln -s $$(realpath $$file) $$folder/views/; done; \
		rm $$folder/views/$$target; \
		sed -f $$case $(VIEWS)/$${origin:-$$target} > $$folder/views/$$target; \
		if cmp -s $(VIEWS)/$$target $$folder/views/$$target; then echo "$$case: changes nothing"; exit 1; fi; \
		result=$$folder/readback.txt; \
		passed=""; \
		case $$target in \
			*.lef) \
				if $(call readback_abstract,$$folder/views,$$folder,$$result); then passed="abstract"; fi; \
				if $(call readback_gds,$$folder/views,$$folder,$$result); then passed="$$passed gds"; fi ;; \
			*.lib) \
				if $(call readback_abstract,$$folder/views,$$folder,$$result); then passed="abstract"; fi ;; \
			shift.sdc) \
				if $(call readback_netlist,$$folder/views,$$folder,$$result,shift); then passed="netlist"; fi ;; \
			$(notdir $(CELL_LIST))) \
				if $(call readback_netlist,$$folder/views,$$folder,$$result,func); then passed="netlist"; fi; \
				if $(call readback_cells,$$folder/views,$$folder,$$result); then passed="$$passed cell list"; fi ;; \
			*) \
				if $(call readback_netlist,$$folder/views,$$folder,$$result,func); then passed="netlist"; fi ;; \
		esac; \
		if [ -n "$$passed" ]; then echo "$$case: the $$passed read-back passed a bad $$target"; exit 1; fi; \
		grep -q "^$$target: FAIL" $$result || { echo "$$case: no FAIL line for $$target"; cat $$result; exit 1; }; \
		grep ": FAIL" $$result | sed "s|^|$$case: |"; \
	done
	for case in tests/cases/views_gds_*.py; do \
		folder=$(READBACK)/cases/$$(basename $$case .py); \
		rm -rf $$folder; mkdir -p $$folder; \
		if $(call readback_gds,$(VIEWS),$$folder,$$folder/readback.txt,--case $$case); then \
			echo "$$case: the gds read-back passed a bad layout"; exit 1; \
		fi; \
		grep "^$(TOP).gds: FAIL" $$folder/readback.txt | sed "s|^|$$case: |" || exit 1; \
	done

# SIGN-OFF
# The whole sign-off run, then the project's own checks of what it does not measure.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_FLAGS ?= --record

signoff: final views
	-signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) | tee $(BUILD)/signoff.txt
	$(MAKE) --no-print-directory signoff-checks
	grep -q 'SIGNOFF PASS' $(BUILD)/signoff.txt

signoff-checks:
	@failed=0; \
	$(AUDIT) $(SYNTH_NETLIST) $(BUILD)/floorplan/$(TOP).v \
		$(BUILD)/place/$(TOP).v $(BUILD)/cts/$(TOP).v $(BUILD)/route/$(TOP).v $(addprefix $(BUILD)/eco/,$(addsuffix .v,$(ECO_MODES))) \
		$(BUILD)/final/$(TOP).v || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD)/final/$(TOP).v || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory reset-xcheck XCHECK_NETLIST=$(BUILD)/final/$(TOP).v || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory gated-clock || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(FINAL_DB) || failed=$$((failed + 1)); \
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl || failed=$$((failed + 1)); \
	echo "signoff-checks: $$failed failed"; \
	test $$failed -eq 0
