CHECKS := $(BUILD)/checks
KIT := $(FLOW_HOME)/platforms/asap7
CHECK_MACROS := fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64
ECO_DIR := $(BUILD)/flow/eco
# the layout that is handed off
HANDOFF_DIR := $(ECO_DIR)

OPENROAD ?= openroad
TIMER ?= sta
CHECK_TIMEOUT ?= 1800

# threshold mix
VT_MIX_DEF ?= $(HANDOFF_DIR)/$(TOP).def
VT_MIX_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(CHECK_MACROS),$(KIT)/lef/$(macro).lef)

check-vt-mix:
	@mkdir -p $(CHECKS); \
	VT_MIX_DEF=$(VT_MIX_DEF) VT_MIX_LEFS="$(VT_MIX_LEFS)" \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit scripts/vt_mix.tcl > $(CHECKS)/vt_mix.log 2>&1; \
	status=$$?; grep -E '^(vt_mix:|S?[LR]VT |logic |macros |physical )' $(CHECKS)/vt_mix.log; \
	if [ $$status -eq 0 ] && tail -1 $(CHECKS)/vt_mix.log | grep -qx PASS; then echo PASS; else echo FAIL; exit 1; fi

# clock tree figures at both corners
CLOCK_NETLIST ?= $(HANDOFF_DIR)/$(TOP).v
CLOCK_SPEF ?= $(HANDOFF_DIR)/$(TOP).spef
CLOCK_SDC ?= constraints/func.sdc
CLOCK_PORTS ?= fab_* mc_* reg_*
corner_libs = $(sort $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) \
	$(foreach macro,$(CHECK_MACROS),$(KIT)/lib/NLDM/$(macro).lib)

clock_tree_run = CLOCK_TREE_NETLIST=$(CLOCK_NETLIST) CLOCK_TREE_SPEF=$(CLOCK_SPEF) CLOCK_TREE_SDC=$(CLOCK_SDC) \
	CLOCK_TREE_LIBS="$(call corner_libs,$(2))" CLOCK_TREE_TOP=$(TOP) CLOCK_TREE_CORNER=$(1) CLOCK_TREE_PORTS="$(CLOCK_PORTS)" \
	timeout $(CHECK_TIMEOUT) $(TIMER) -no_init -exit scripts/clock_tree.tcl > $(CHECKS)/clock_tree_$(1).log 2>&1; \
	status=$$?; sed -n '/^$(1) \|^clock_tree:/p' $(CHECKS)/clock_tree_$(1).log; \
	grep -qx PASS $(CHECKS)/clock_tree_$(1).log && [ $$status -eq 0 ] || failed=1

check-clock-tree:
	@mkdir -p $(CHECKS); failed=0; \
	$(call clock_tree_run,slow,SS); \
	$(call clock_tree_run,fast,FF); \
	if [ $$failed -eq 0 ]; then echo PASS; else echo FAIL; exit 1; fi

# kit cell models for netlists
# The kit ships RVT models only, so the LVT and SLVT cells are renamed copies.
# Flop and latch outputs get 10 ps, so that a register behind a deeper clock
# branch still samples the old value in a zero-delay run.
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
KIT_MODELS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_*.v))

$(CELL_MODELS): $(KIT_MODELS)
	@mkdir -p $(dir $@)
	@test -n "$(KIT_MODELS)" || { echo "no cell models under $(KIT)/verilog/stdcell"; exit 1; }
	awk '/^primitive/ { on = 1; if (!seen[$$2]++) keep = 1 } on && keep { print } /^endprimitive/ { on = 0; keep = 0 }' $(KIT_MODELS) > $@.new
	for vt in R L SL; do \
	  awk '/^primitive/ { on = 1 } !on { print } /^endprimitive/ { on = 0 }' $(KIT_MODELS) | \
	  sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^(\s*)buf \((QN?),/\1buf #(0.01) (\2,/'; \
	done >> $@.new
	mv $@.new $@

# four-state simulation after reset
FOUR_STATE_NETLIST ?= $(BUILD)/synth/$(TOP).v
CHECK_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_MODELS := $(sort $(wildcard tb/macros/*.sv))
CELL_RTL_MODELS := $(sort $(wildcard tb/cells/*.sv))

check-four-state-rtl:
	@scripts/four_state_sim -work $(CHECKS)/four_state_rtl -timeout $(CHECK_TIMEOUT) -sim "$(SIM)" -flags "" -- \
	  $(CHECK_RTL_FILES) $(MACRO_MODELS) $(CELL_RTL_MODELS) tests/four_state_tb.sv

check-four-state: $(CELL_MODELS)
	@scripts/four_state_sim -work $(CHECKS)/four_state_netlist -timeout $(CHECK_TIMEOUT) -sim "$(SIM)" -flags "$(SIM_NETLIST_FLAGS)" -- \
	  $(CELL_MODELS) $(MACRO_MODELS) $(FOUR_STATE_NETLIST) tests/four_state_tb.sv

# scan shift through every chain
SCAN_NETLIST ?= $(HANDOFF_DIR)/$(TOP).v
SCAN_CHAINS ?= $(BUILD)/flow/db/scan_chains.txt

check-scan-shift: $(CELL_MODELS)
	@scripts/scan_shift_sim -work $(CHECKS)/scan_shift -timeout $(CHECK_TIMEOUT) -sim "$(SIM)" -flags "$(SIM_NETLIST_FLAGS)" \
	  -chains "$(SCAN_CHAINS)" -- $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv

checks: check-vt-mix check-clock-tree check-four-state check-scan-shift

# each check run on a bad input must fail
SELFTEST := $(CHECKS)/selftest
SCAN_SELFTEST_NETLIST ?= $(SCAN_NETLIST)
expect_fail = if $(2) > $(SELFTEST)/$(1).log 2>&1; then echo "$(1): passed on a bad input"; failed=1; \
	elif grep -qx FAIL $(SELFTEST)/$(1).log; then echo "$(1): failed as it should ($$(grep -v '^FAIL$$' $(SELFTEST)/$(1).log | grep 'FAIL\|^[a-z_]*:' | head -1))"; \
	else echo "$(1): ended without a FAIL line"; failed=1; fi

check-selftest: $(CELL_MODELS)
	@mkdir -p $(SELFTEST); failed=0; \
	$(call expect_fail,vt_mix_slvt_heavy,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-vt-mix VT_MIX_DEF=tests/cases/vt_mix_slvt_heavy.def); \
	$(call expect_fail,vt_mix_missing_def,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-vt-mix VT_MIX_DEF=$(SELFTEST)/missing.def); \
	$(call expect_fail,clock_tree_missing_spef,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-clock-tree CLOCK_SPEF=$(SELFTEST)/missing.spef); \
	$(call expect_fail,clock_tree_other_clock,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-clock-tree CLOCK_SDC=tests/cases/clock_tree_other_clock.sdc); \
	$(call expect_fail,four_state_unreset_output,scripts/four_state_sim -work $(SELFTEST)/four_state -timeout 300 -sim "$(SIM)" -flags "" -- \
	  tests/cases/four_state_unreset_output.sv tests/four_state_tb.sv); \
	sed '0,/\.SI(/s/\.SI([^)]*)/.SI()/' $(SCAN_SELFTEST_NETLIST) > $(SELFTEST)/scan_cut.v 2>/dev/null; \
	$(call expect_fail,scan_shift_cut_chain,scripts/scan_shift_sim -work $(SELFTEST)/scan_shift -timeout $(CHECK_TIMEOUT) -sim "$(SIM)" \
	  -flags "$(SIM_NETLIST_FLAGS)" -chains "$(SCAN_CHAINS)" -- $(CELL_MODELS) $(MACRO_MODELS) $(SELFTEST)/scan_cut.v tests/scan_shift_tb.sv); \
	if [ $$failed -eq 0 ]; then echo PASS; else echo FAIL; exit 1; fi

.PHONY: check-vt-mix check-clock-tree check-four-state-rtl check-four-state check-scan-shift checks check-selftest

# layout flow reports
FLOW_REPORTS := $(BUILD)/flow/reports/asap7/$(TOP)/base
FLOW_LOGS := $(BUILD)/flow/logs/asap7/$(TOP)/base

check-flow:
	@python3 scripts/check_flow.py --flow $(BUILD)/flow --uncounted-code $(ROUTER_UNCOUNTED_DRC)

# each edited copy must fail on its own item
FLOW_SELFTEST := $(CHECKS)/selftest/flow
expect_flow_fail = python3 scripts/check_flow.py --flow $(BUILD)/flow --uncounted-code $(ROUTER_UNCOUNTED_DRC) $(3) > $(FLOW_SELFTEST)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -E '^FAIL $(2) .*$(4)' $(FLOW_SELFTEST)/$(1).log > /dev/null; then \
	  echo "$(1): failed as it should ($$(grep '^FAIL $(2) ' $(FLOW_SELFTEST)/$(1).log))"; \
	else echo "$(1): $(2) did not fail on '$(4)' (exit $$status)"; failed=1; fi

check-flow-selftest:
	@rm -rf $(FLOW_SELFTEST) && mkdir -p $(FLOW_SELFTEST)/drc $(FLOW_SELFTEST)/missing; failed=0; \
	cp $(FLOW_REPORTS)/6_finish.rpt $(FLOW_SELFTEST)/drc/ && cp tests/cases/route_drc_violations.rpt $(FLOW_SELFTEST)/drc/5_route_drc.rpt; \
	$(call expect_flow_fail,route_drc_report,routing:drc,--reports $(FLOW_SELFTEST)/drc,2 in 5_route_drc.rpt); \
	cp -r $(FLOW_LOGS) $(FLOW_SELFTEST)/route_log; \
	tac $(FLOW_LOGS)/5_2_route.log | sed '0,/Number of violations = 0\./s//Number of violations = 3./' | tac > $(FLOW_SELFTEST)/route_log/5_2_route.log; \
	$(call expect_flow_fail,route_log_count,routing:drc,--logs $(FLOW_SELFTEST)/route_log,3 at the last iteration); \
	cp -r $(FLOW_LOGS) $(FLOW_SELFTEST)/uncounted_log; \
	sed '/Complete detail routing/i [WARNING $(ROUTER_UNCOUNTED_DRC)] 2 violation(s) planted' $(FLOW_LOGS)/5_2_route.log > $(FLOW_SELFTEST)/uncounted_log/5_2_route.log; \
	$(call expect_flow_fail,route_log_uncounted,routing:drc,--logs $(FLOW_SELFTEST)/uncounted_log,2 left out); \
	cp -r $(FLOW_LOGS) $(FLOW_SELFTEST)/supply_log; \
	sed '/All shapes on net VSS are connected/d' $(FLOW_LOGS)/6_report.log > $(FLOW_SELFTEST)/supply_log/6_report.log; \
	$(call expect_flow_fail,supply_unreported,grid:supply,--logs $(FLOW_SELFTEST)/supply_log,no report of VSS); \
	cp $(FLOW_REPORTS)/5_route_drc.rpt $(FLOW_SELFTEST)/missing/; \
	$(call expect_flow_fail,finish_missing,constrained:endpoints,--reports $(FLOW_SELFTEST)/missing,not evaluated); \
	$(call expect_flow_fail,eco_missing,slack:setup,--eco-report $(FLOW_SELFTEST)/missing/report.txt,not evaluated); \
	sed 's/^after .*/after   setup_wns_ps n\/a/' $(BUILD)/flow/eco/report.txt > $(FLOW_SELFTEST)/eco_garbled.txt; \
	$(call expect_flow_fail,eco_garbled,slack:setup,--eco-report $(FLOW_SELFTEST)/eco_garbled.txt,cannot read line); \
	sed 's/^after .*hold_wns_ps .*/after   setup_wns_ps 1.00 setup_tns_ps 0.00 hold_wns_ps -0.50/' $(BUILD)/flow/eco/report.txt > $(FLOW_SELFTEST)/eco_hold.txt; \
	$(call expect_flow_fail,eco_hold,slack:hold,--eco-report $(FLOW_SELFTEST)/eco_hold.txt,worst hold slack -0.5 ps); \
	mkdir -p $(FLOW_SELFTEST)/endpoint && cp $(FLOW_REPORTS)/5_route_drc.rpt $(FLOW_SELFTEST)/endpoint/; \
	awk '/^Warning: There are [0-9]+ unconstrained endpoints/ { print "Warning: There are " $$4 + 1 " unconstrained endpoints."; \
	  print "  fab_req_valid"; next } { print }' $(FLOW_REPORTS)/6_finish.rpt > $(FLOW_SELFTEST)/endpoint/6_finish.rpt; \
	$(call expect_flow_fail,endpoint_planted,constrained:endpoints,--reports $(FLOW_SELFTEST)/endpoint,unconstrained endpoints not stated: fab_req_valid); \
	sed 's/, "reg_addr\[1\]"//' signoff/$(TOP).common.toml > $(FLOW_SELFTEST)/allowed.toml; \
	$(call expect_flow_fail,allowed_dropped,constrained:endpoints,--allowed $(FLOW_SELFTEST)/allowed.toml,unconstrained endpoints not stated: reg_addr\[1\]); \
	sed 's/^\(flop [^ ]*\) 3$$/\1 4/' flow/spares/plan.txt > $(FLOW_SELFTEST)/plan.txt; \
	$(call expect_flow_fail,spare_flop_missing,placement:spares,--spare-plan $(FLOW_SELFTEST)/plan.txt,SDFHx1_ASAP7_75t_L [0-9]+ of [0-9]+); \
	if [ $$failed -eq 0 ]; then echo PASS; else echo FAIL; exit 1; fi

.PHONY: check-flow check-flow-selftest

# the timing ECO's guard stops on a change that is not a threshold swap
ECO_SELFTEST := $(CHECKS)/selftest/eco

check-eco-selftest:
	@mkdir -p $(ECO_SELFTEST) && rm -f $(ECO_SELFTEST)/eco.odb; \
	test -f $(BUILD)/flow/db/6_final.odb && test -f $(ECO_DIR)/start.spef || { echo "no final database or its SPEF: run make eco"; echo FAIL; exit 1; }; \
	DB_IN=$(abspath $(BUILD)/flow/db/6_final.odb) DB_OUT=$(abspath $(ECO_SELFTEST)/eco.odb) \
	  SPEF_FILE=$(abspath $(ECO_DIR)/start.spef) ECO_SDC=$(abspath constraints/func.sdc) DONT_USE='$(DONT_USE)' \
	  REPORT_FILE=$(abspath $(ECO_SELFTEST)/report.txt) ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=3 ECO_HOLD_SETUP_GUARD=30 ECO_PORT_SKEW_TARGET=30 ECO_SLEW_TARGET=310 \
	  timeout $(CHECK_TIMEOUT) $(router_session) tests/eco_plant_resize.tcl > $(ECO_SELFTEST)/eco.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAULT .*INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R, which is not a threshold swap" $(ECO_SELFTEST)/report.txt \
	  && [ ! -f $(ECO_SELFTEST)/eco.odb ]; then \
	  echo "eco_planted_resize: failed as it should ($$(grep '^FAULT' $(ECO_SELFTEST)/report.txt | head -1))"; echo PASS; \
	else echo "eco_planted_resize: the ECO guard did not stop (exit $$status)"; echo FAIL; exit 1; fi

.PHONY: check-eco-selftest

# each planted layout fault must fail its own item and name what was planted
LAYOUT_SELFTEST := $(CHECKS)/selftest/layout
LAYOUT_SELFTEST_DEF ?= $(HANDOFF_DIR)/$(TOP).def
LAYOUT_FAULT_LEFS = $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(wildcard $(KIT)/lef/asap7sc7p5t_DFF*.lef $(KIT)/lef/asap7sc7p5t_DFH*.lef)
LAYOUT_CASES := reserved_signal:check_rules:reserved reserved_supply:check_rules:reserved \
	padding:check_rules:padding clock_trunk:check_rules:clock_trunk \
	macro_orient:check_floorplan:macros pin_side:check_floorplan:pins \
	keepout_cell:check_floorplan:keepout scan_cut:check_floorplan:scan
layout_case = $(word $(2),$(subst :, ,$(filter $(1):%,$(LAYOUT_CASES))))

# The edited copy is as large as the layout, so it is removed once checked.
layout-selftest-%:
	@mkdir -p $(LAYOUT_SELFTEST); case=$(LAYOUT_SELFTEST)/$*; rm -f $$case.result; \
	test -f $(LAYOUT_SELFTEST_DEF) || { echo "$*: no layout $(LAYOUT_SELFTEST_DEF)" | tee $$case.result; exit 1; }; \
	python3 tests/cases/layout_faults.py $* $(LAYOUT_SELFTEST_DEF) $$case.def $(LAYOUT_FAULT_LEFS) > $$case.plant 2>&1; \
	figure=$$(sed -n 's/^planted: //p' $$case.plant); \
	if [ -z "$$figure" ]; then echo "$*: nothing planted ($$(tail -1 $$case.plant))" | tee $$case.result; rm -f $$case.def; exit 1; fi; \
	CHECK_DB=$$case.def timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init scripts/$(call layout_case,$*,2).tcl > $$case.log 2>&1; status=$$?; \
	rm -f $$case.def; \
	line=$$(grep '^FAIL $(call layout_case,$*,3) ' $$case.log | tr -d '\\'); \
	if [ $$status -eq 1 ] && [ -n "$$line" ] && printf '%s\n' "$$line" | grep -qF -- "$$figure"; then \
	  echo "$*: failed as it should ($$line)" | tee $$case.result; \
	else echo "$*: $(call layout_case,$*,3) did not fail on '$$figure' (exit $$status)" | tee $$case.result; exit 1; fi

check-layout-selftest:
	@rm -f $(LAYOUT_SELFTEST)/*.result; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(foreach case,$(LAYOUT_CASES),layout-selftest-$(firstword $(subst :, ,$(case)))) > /dev/null 2>&1; \
	failed=0; \
	for case in $(foreach case,$(LAYOUT_CASES),$(firstword $(subst :, ,$(case)))); do \
	  if [ -f $(LAYOUT_SELFTEST)/$$case.result ]; then cat $(LAYOUT_SELFTEST)/$$case.result; else echo "$$case: not run"; failed=1; fi; \
	  grep -q ': failed as it should' $(LAYOUT_SELFTEST)/$$case.result 2>/dev/null || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo PASS; else echo FAIL; exit 1; fi

.PHONY: check-layout-selftest
