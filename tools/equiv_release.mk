# release 1.1's RTL against release 1.0's, clock gates taken as enables
RELEASE_OLD ?= 1a4cac1
RELEASE_NEW ?= 3a652bf
RELEASE_WALL_S ?= 1800
RELEASE_WORK ?= $(realpath $(BUILD))/equiv_release

# The whole block is too large for one search (no answer within 1,800 s), so
# each unit below the top is proved on its own and the top with the units as
# boxes. The units that release 1.0 builds without scan_en get it tied to 0.
RELEASE_UNITS := ulu_ingress ulu_tracker ulu_tracker_media ulu_record ulu_buffers ulu_epoch ulu_regs
RELEASE_TIED_FILES := rtl/ingress/ulu_ingress.sv rtl/tracker/ulu_tracker_media.sv rtl/record/ulu_record.sv rtl/regs/ulu_regs.sv
RELEASE_TIED_INSTANCES := u_ingress u_tracker_media u_record u_regs
RELEASE_UNIT_RESET_CYCLES ?= 4
RELEASE_PROVE ?= $(RELEASE_UNITS) $(TOP)

release_clocks = $(if $(filter $(TOP),$(1)),$(EQUIV_CLOCKS),clk $(if $(filter ulu_regs,$(1)),clk_reg))
release_resets = $(if $(filter $(TOP),$(1)),$(EQUIV_RESETS),rst_n: 0\
	$(if $(filter ulu_ingress ulu_buffers ulu_epoch,$(1)),$(comma) rst_port_n: 0)$(if $(filter ulu_regs,$(1)),$(comma) rst_reg_n_sync: 0))
release_reset_cycles = $(if $(filter $(TOP),$(1)),$(EQUIV_RESET_CYCLES),$(RELEASE_UNIT_RESET_CYCLES))
release_constants = $(if $(filter $(basename $(notdir $(RELEASE_TIED_FILES))),$(1)),,scan_en: 0)$(if $(filter $(TOP),$(1)),$(comma) test_mode: 0)

# the files of design.json in an extracted release, with its folder in front
release_files = python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(1)/design.json $(1)

# the top keeps its units as boxes
release_boxes = $(if $(filter $(TOP),$(1)),$(addprefix --blackbox ,$(RELEASE_UNITS)) --boxes-by-parameters)

# reference of one unit: unit, release folder, output
release_ref = $(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(call release_boxes,$(1)) \
	$(if $(filter $(TOP),$(1)),--remove-port $(EQUIV_SCAN_OUTPUTS)) \
	--findings $(3).findings --threads $(EQUIV_THREADS) -o $(3) $$($(call release_files,$(2)))

# A unit is synthesized as the block is. The top, which has boxes, is
# synthesized by flags, and its scan output is taken off the netlist.
release_synthesis = $(if $(filter $(TOP),$(1)),\
	$(SYNTHESIS) --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --same-polarity --threads $(EQUIV_THREADS) \
	  $(call release_boxes,$(1)) -o $(2).full $$($(call release_files,$(RELEASE_WORK)/new)) && \
	  python3 scripts/remove_ports.py $(2).full $(2) --top $(1) $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS)),\
	$(call synthesize,$(1),$(2),$(RELEASE_WORK)/new/constraints/func.sdc,$$($(call release_files,$(RELEASE_WORK)/new))))

# macro clock pins and the enable pin that each acts on, and the cells of the enable terms
RELEASE_MACRO_PINS := fakeram_256x128:clk:ce_in fakeram7_256x34:clk:ce_in \
	fakeregfile_128x64:wclk:wen_in fakeregfile_128x64:rclk:ren_in \
	fakeregfile_64x64:wclk:wen_in fakeregfile_64x64:rclk:ren_in
RELEASE_ENABLE_CELLS := --gate 'ICGx\w+' --gate-pins CLK:ENA:SE:GCLK \
	--and-cell AND2x2_ASAP7_75t_R:A:B:Y --or-cell OR2x2_ASAP7_75t_R:A:B:Y

# $(1) unit, $(2) golden, $(3) job lines of its own
define release_job
input_paths:
  - ['inputs/$(2)', 'inputs/$(2).boxes']
  - ['inputs/net.v', 'inputs/$(2).boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: $(call quoted_list,$(EQUIV_LIBS))
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $(call quoted_list,$(call release_clocks,$(1)))
control_rule: off
constants: {$(call release_constants,$(1))}
reset: {$(call release_resets,$(1))}
reset_cycles: $(call release_reset_cycles,$(1))
threads: $(EQUIV_THREADS)
budget_wall_s: $(RELEASE_WALL_S)
budget_rss_gb: $(EQUIV_RSS_GB)
report_json: report.json
log_file: eqcheck.log
$(3)
endef

# one proof: unit, folder, golden, job lines; a failure is counted and the next proof runs
release_proof = cd $(RELEASE_WORK)/$(1)/$(2) && printf '%s\n' "$(subst $(newline),\n,$(call release_job,$(1),$(3),$(4)))" \
	| sed 's/\\n/\n/g' > job.yaml && start=$$(date +%s); \
	$(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	tr '\r' '\n' < eqcheck.out | grep -E 'Verdict' | tail -1 | cut -c1-160 | sed 's/^.*Verdict/  verdict/'; \
	echo "equiv-release: $(1) $(2) exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || echo $(1) $(2) $$status >> $(RELEASE_WORK)/failed

define newline


endef

# Each unit's netlist is proved against release 1.1's RTL with the gates as
# cells, and a copy with the macro clocks ungated against release 1.0's RTL
# with the gates as enables.
define release_unit
	@mkdir -p $(RELEASE_WORK)/$(1)/cells/inputs $(RELEASE_WORK)/$(1)/enables/inputs
	@{ $(call release_synthesis,$(1),$(RELEASE_WORK)/$(1)/$(1).v); } > $(RELEASE_WORK)/$(1)/synthesis.log 2>&1 \
	  || { tail -5 $(RELEASE_WORK)/$(1)/synthesis.log; exit 1; }
	@$(call release_ref,$(1),$(RELEASE_WORK)/new,$(RELEASE_WORK)/$(1)/cells/inputs/new.v) > $(RELEASE_WORK)/$(1)/cells/ref.log 2>&1 \
	  || { tail -5 $(RELEASE_WORK)/$(1)/cells/ref.log; exit 1; }
	@$(call release_ref,$(1),$(RELEASE_WORK)/old,$(RELEASE_WORK)/$(1)/enables/inputs/old.v) > $(RELEASE_WORK)/$(1)/enables/ref.log 2>&1 \
	  || { tail -5 $(RELEASE_WORK)/$(1)/enables/ref.log; exit 1; }
	@cp $(RELEASE_WORK)/$(1)/$(1).v $(RELEASE_WORK)/$(1)/cells/inputs/net.v
	@if [ -d $(RELEASE_WORK)/$(1)/stages ]; then cp -r $(RELEASE_WORK)/$(1)/stages $(RELEASE_WORK)/$(1)/cells/inputs/stages; fi
	@python3 scripts/macro_clock_enables.py $(RELEASE_WORK)/$(1)/$(1).v $(RELEASE_WORK)/$(1)/enables/inputs/net.v \
	  --top $(1) $(addprefix --clock ,$(call release_clocks,$(1))) $(addprefix --macro ,$(RELEASE_MACRO_PINS)) $(RELEASE_ENABLE_CELLS) \
	  > $(RELEASE_WORK)/$(1)/enables/macro_clocks.log && sed 's/^macro_clock_enables: /equiv-release: $(1) /' $(RELEASE_WORK)/$(1)/enables/macro_clocks.log | tail -1
	@$(call release_proof,$(1),cells,new.v,$(if $(filter $(TOP),$(1)),,hints: ['inputs/stages']))
	@$(call release_proof,$(1),enables,old.v,clock_gates: as_enables)

endef

# RELEASE_PLANT is a sed script for RELEASE_PLANT_FILE of the new release, for the self-test
equiv-release:
	@test -n "$(realpath $(BUILD))" || { echo "equiv-release: no build folder"; exit 1; }
	@rm -rf $(RELEASE_WORK) && mkdir -p $(RELEASE_WORK)/old $(RELEASE_WORK)/new
	@git archive $(RELEASE_OLD) rtl design.json | tar -x -C $(RELEASE_WORK)/old
	@git archive $(RELEASE_NEW) rtl design.json constraints | tar -x -C $(RELEASE_WORK)/new
	@cd $(RELEASE_WORK)/new && for file in $(RELEASE_TIED_FILES); do \
	  python3 $(CURDIR)/scripts/tie_input.py $$file --port scan_en --module $$(basename $$file .sv) || exit 1; done && \
	  python3 $(CURDIR)/scripts/tie_input.py rtl/top/$(TOP).sv --port scan_en $(addprefix --instance ,$(RELEASE_TIED_INSTANCES))
	@$(if $(RELEASE_PLANT),cp $(RELEASE_WORK)/new/$(RELEASE_PLANT_FILE) $(RELEASE_WORK)/planted.sv && \
	  sed -i '$(RELEASE_PLANT)' $(RELEASE_WORK)/new/$(RELEASE_PLANT_FILE) && \
	  { diff $(RELEASE_WORK)/planted.sv $(RELEASE_WORK)/new/$(RELEASE_PLANT_FILE) | sed 's/^/equiv-release: planted /'; \
	    ! cmp -s $(RELEASE_WORK)/planted.sv $(RELEASE_WORK)/new/$(RELEASE_PLANT_FILE); } || \
	  { echo "equiv-release: the plant changed nothing"; exit 1; },true)
	@echo "equiv-release: $(RELEASE_NEW) against $(RELEASE_OLD), $(RELEASE_PROVE)"
	$(foreach unit,$(RELEASE_PROVE),$(call release_unit,$(unit)))
	@if [ -f $(RELEASE_WORK)/failed ]; then echo "equiv-release: not proved:"; sed 's/^/  /' $(RELEASE_WORK)/failed; echo FAIL; exit 1; fi
	@echo "equiv-release: every proof passed"; echo PASS

# one gate enable term of release 1.1 changed must be found
# The write-data gate of the log SRAMs takes the header's valid in place of
# the beat's, so the write data at the macro pins goes wrong on the next beat.
RELEASE_SELFTEST ?= $(realpath $(BUILD))/equiv_release_selftest
RELEASE_SELFTEST_FILE ?= rtl/buffers/ulu_buffers_sched.sv
RELEASE_SELFTEST_UNIT ?= ulu_buffers
RELEASE_SELFTEST_PLANT ?= /u_log_data_gate/,/enable/s/(old_beat_valid)/(hdr_valid)/

equiv-release-selftest:
	@test -n "$(realpath $(BUILD))" || { echo "equiv-release-selftest: no build folder"; exit 1; }
	@rm -rf $(RELEASE_SELFTEST) && mkdir -p $(RELEASE_SELFTEST)
	@$(MAKE) --no-print-directory equiv-release RELEASE_WORK=$(RELEASE_SELFTEST)/work RELEASE_PROVE=$(RELEASE_SELFTEST_UNIT) \
	  RELEASE_PLANT_FILE=$(RELEASE_SELFTEST_FILE) RELEASE_PLANT='$(RELEASE_SELFTEST_PLANT)' \
	  > $(RELEASE_SELFTEST)/equiv_release.log 2>&1; status=$$?; cat $(RELEASE_SELFTEST)/equiv_release.log; \
	  if [ $$status -eq 0 ]; then echo "equiv-release-selftest: the planted release passed"; echo FAIL; exit 1; \
	  elif grep -q '$(RELEASE_SELFTEST_UNIT) cells exit 0 ' $(RELEASE_SELFTEST)/equiv_release.log && \
	    grep -q '$(RELEASE_SELFTEST_UNIT) enables exit 1 ' $(RELEASE_SELFTEST)/equiv_release.log; \
	  then echo "equiv-release-selftest: difference found as it should"; echo PASS; \
	  else echo "equiv-release-selftest: ended without finding the difference"; echo FAIL; exit 1; fi

.PHONY: equiv-release equiv-release-selftest
