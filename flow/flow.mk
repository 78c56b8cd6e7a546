FLOW_CONFIG ?= $(abspath flow/config.mk)
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
SAVED := $(BUILD)/flow/db
STAMPS := $(BUILD)/flow/stamps
REPORTS := $(BUILD)/flow/timing
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
FINAL := $(BUILD)/flow/final
VIEWS := $(BUILD)/flow/views
ECO := $(BUILD)/flow/eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/eco
# the layout that is handed off: the timing ECO's
HANDOFF := $(ECO)
EXTRACTOR ?= openroad -no_init -exit -threads 8
MACRO_LEF_FILES = $(foreach macro,fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

include flow/eco/eco.mk
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

$(shell mkdir -p $(STAMPS) $(SAVED) $(SYNTH_DIR))

DESIGN := design.json
design_field = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2)))
RTL_FILES = $(call design_field,$(DESIGN),files)
RTL_DEFINES = $(call design_field,$(DESIGN),defines)

# The flow runs from its own folder, with nothing of this make in its environment.
FLOW_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_WORK) \
	-f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(ROUTER) NUM_CORES=8 DONT_USE_CELLS='$(DONT_USE)'

# A stage's stamp holds the hash of its inputs and the hash of its result.
# The inputs are the result of the stage before, the stage's files, the
# common and the stage's own section of flow/config.mk, the tool versions and
# the command-line settings. A stage whose input hash is unchanged is kept, and
# one that comes out the same as before leaves the stages after it alone.
config_section = awk '/^\# (libraries|synthesis|floorplan|placement|clock tree|routing)$$/ { on = ($$0 == "\# $(1)") } on' $(FLOW_CONFIG)
input_hash = { tail -n 1 $(STAMPS)/$(1).sha 2>/dev/null; sha256sum $(2); $(call config_section,libraries); \
	$(call config_section,$(3)); echo '$(DONT_USE) $(SYNTHESIS_VERSION) $(ROUTER_VERSION)'; } | sha256sum | cut -c1-64
# parasitics of a routed DEF by the sign-off's extractor: DEF, SPEF
extract = DEF_FILE=$(abspath $(1)) SPEF_FILE=$(abspath $(2)) MACRO_LEFS='$(MACRO_LEF_FILES)' \
	$(EXTRACTOR) flow/eco/extract.tcl
save_stage = cp $(RESULTS)/$(1).odb $(SAVED)/$(1).odb && \
	DB_FILE=$(abspath $(SAVED)/$(1).odb) DEF_FILE=$(abspath $(SAVED)/$(1).def) $(router_session) flow/export/def.tcl

# $(1) stage, $(2) stage before, $(3) input files, $(4) config section,
# $(5) result whose hash is stored, $(6) commands
define stage
@inputs=$$($(call input_hash,$(2),$(3),$(4))); \
	if [ "$$inputs" = "$$(head -n 1 $(STAMPS)/$(1).sha 2>/dev/null)" ] && [ -f $(5) ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1).sha && \
	  $(6) && \
	  { echo $$inputs; sha256sum < $(5) | cut -c1-64; } > $(STAMPS)/$(1).sha; \
	fi
endef

# The stage's timing at the slow corner, with the constraints of the flow
timing_report = DB_FILE=$(abspath $(SAVED)/$(1).odb) REPORT_DIR=$(abspath $(REPORTS)/$(1)) LEDUC_SDC=$(abspath constraints/func.sdc) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_TREE_BUILT=$(2) $(router_session) flow/export/timing.tcl > /dev/null && \
	DB_FILE=$(abspath $(SAVED)/$(1).odb) $(router_session) flow/export/cells.tcl > $(REPORTS)/$(1)/cells.txt && \
	head -n 4 $(REPORTS)/$(1)/summary.txt && tail -n 3 $(REPORTS)/$(1)/cells.txt

SYNTH_INPUTS = $(DESIGN) $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = $(wildcard flow/floorplan/*.tcl flow/floorplan/*.mk flow/rules/*.tcl) \
	flow/hooks/floorplan.tcl flow/hooks/parasitics.tcl flow/scan/swap.tcl flow/export/def.tcl
PLACE_INPUTS = flow/spares/insert.tcl flow/spares/plan.txt flow/hooks/padding.tcl flow/hooks/global_place.tcl flow/hooks/place_repair.tcl flow/scan/stitch.tcl \
	flow/export/timing.tcl flow/export/cells.tcl
CTS_INPUTS = flow/hooks/cts_pre.tcl flow/hooks/cts_post.tcl flow/scan/reorder.tcl constraints/func.sdc
ROUTE_INPUTS = flow/hooks/global_route.tcl flow/hooks/global_route_post.tcl flow/rules/trunk_repair.tcl flow/rules/clock_layers.tcl $(RESULTS)/4_cts.sdc
FINAL_INPUTS = flow/export/def.tcl
ECO_INPUTS = flow/eco/eco.mk flow/eco/extract.tcl flow/eco/repair.tcl flow/export/def.tcl constraints/func.sdc
VIEW_INPUTS = flow/export/views.tcl flow/export/abstract.tcl flow/export/sdc_views.tcl constraints/func.sdc constraints/scan_shift.sdc

# synthesis, and the netlist read into the flow's database
synth:
	$(call stage,synth,none,$(SYNTH_INPUTS),synthesis,$(NETLIST), \
	  rm -f $(RESULTS)/1_synth.odb && \
	  echo "synth: $(SYNTHESIS) on $(words $(RTL_FILES)) files" && \
	  $(call synthesize,$(TOP),$(NETLIST),constraints/func.sdc,$(RTL_FILES),$(RTL_DEFINES)) > $(SYNTH_DIR)/$(TOP).log 2>&1 && \
	  $(call synthesis_summary,$(SYNTH_DIR)/$(TOP).log) && \
	  mkdir -p $(RESULTS) && \
	  cp $(NETLIST) $(RESULTS)/1_2_yosys.v && cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc && \
	  $(FLOW_MAKE) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc synth && \
	  cp $(RESULTS)/1_synth.odb $(SAVED)/1_synth.odb)

# outline, pins, keep-out, scan flops, tracker region, macros, taps, grid
floorplan: synth
	$(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),floorplan,$(SAVED)/2_floorplan.def, \
	  $(FLOW_MAKE) do-floorplan && \
	  $(call save_stage,2_floorplan))

# placement, scan chains, repair; the repaired database stands for the stage
place: floorplan
	$(call stage,place,floorplan,$(PLACE_INPUTS),placement,$(SAVED)/3_place.def, \
	  $(FLOW_MAKE) do-place do-3_6_place_repair_timing && \
	  cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb && \
	  $(call save_stage,3_place) && \
	  cp $(RESULTS)/scan_chains.txt $(SAVED)/scan_chains.txt && cp $(RESULTS)/spares.txt $(SAVED)/spares.txt && \
	  $(call timing_report,3_place,0))

# clock tree, macro clocks on the register tree, repair
cts: place
	$(call stage,cts,place,$(CTS_INPUTS),clock tree,$(SAVED)/4_cts.def, \
	  $(FLOW_MAKE) do-cts && \
	  $(call save_stage,4_cts) && \
	  $(call timing_report,4_cts,1))

# global and detailed routing
route: cts
	$(call stage,route,cts,$(ROUTE_INPUTS),routing,$(SAVED)/5_route.def, \
	  $(FLOW_MAKE) do-route && \
	  DB_FILE=$(RESULTS)/5_route.odb DRC_FILE=$(FLOW_WORK)/trunk_repair_drc.rpt \
	    $(router_session) flow/rules/trunk_repair.tcl > $(FLOW_WORK)/trunk_repair.log 2>&1 && \
	  grep "trunk nets routed below M6" $(FLOW_WORK)/trunk_repair.log && \
	  $(call save_stage,5_route))

# fill, final report and GDS
final: route
	$(call stage,final,route,$(FINAL_INPUTS),routing,$(FINAL)/$(TOP).def, \
	  $(FLOW_MAKE) do-finish do-gds && \
	  $(call save_stage,6_final) && \
	  mkdir -p $(FINAL) && cp $(RESULTS)/6_final.gds $(FINAL)/$(TOP).gds && \
	  cp $(SAVED)/6_final.def $(FINAL)/$(TOP).def)

# Timing ECO on the routed database, the flow's last closure stage, timed on
# the sign-off's extraction. It writes its own database, netlist, DEF and GDS
# (build/flow/eco), which are the layout that is handed off.
eco: final
	$(call stage,eco,final,$(ECO_INPUTS),eco,$(ECO)/$(TOP).def, \
	  mkdir -p $(ECO) $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/$(TOP)/eco $(FLOW_WORK)/reports/asap7/$(TOP)/eco && \
	  $(call extract,$(SAVED)/6_final.def,$(ECO)/start.spef) > $(ECO)/extract.log 2>&1 && \
	  DB_IN=$(abspath $(SAVED)/6_final.odb) DB_OUT=$(ECO_RESULTS)/6_final.odb SPEF_FILE=$(abspath $(ECO)/start.spef) \
	    ECO_SDC=$(abspath constraints/func.sdc) DONT_USE='$(DONT_USE)' REPORT_FILE=$(abspath $(ECO)/report.txt) \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_SETUP_GUARD=$(ECO_HOLD_SETUP_GUARD) ECO_PORT_SKEW_TARGET=$(ECO_PORT_SKEW_TARGET) ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) NETLIST_OUT=$(abspath $(ECO)/$(TOP).v) \
	    $(router_session) flow/eco/repair.tcl > $(ECO)/repair.log 2>&1 && \
	  tail -n 1 $(ECO)/repair.log && \
	  DB_FILE=$(ECO_RESULTS)/6_final.odb DEF_FILE=$(ECO_RESULTS)/6_final.def $(router_session) flow/export/def.tcl && \
	  $(FLOW_MAKE) FLOW_VARIANT=eco do-gds && \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO)/$(TOP).odb && cp $(ECO_RESULTS)/6_final.gds $(ECO)/$(TOP).gds && \
	  cp $(ECO_RESULTS)/6_final.def $(ECO)/$(TOP).def && \
	  $(call extract,$(ECO)/$(TOP).def,$(ECO)/$(TOP).spef) > $(ECO)/extract_final.log 2>&1)

# hand-off views of the layout that is handed off: Liberty for each corner, LEF, netlist,
# SPEF, SDC of each mode and corner, GDS, pin order
views: eco
	$(call stage,views,eco,$(VIEW_INPUTS),routing,$(VIEWS)/$(TOP).gds, \
	  rm -rf $(VIEWS) && mkdir -p $(VIEWS)/sdc && \
	  grep -v set_driving_cell constraints/func.sdc > $(VIEWS)/$(TOP)_views.sdc && \
	  cp $(HANDOFF)/$(TOP).spef $(VIEWS)/$(TOP).spef && \
	  for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(VIEWS)) VIEW_SDC=$(abspath $(VIEWS)/$(TOP)_views.sdc) VIEW_SPEF=$(abspath $(VIEWS)/$(TOP).spef) \
	      DB_FILE=$(abspath $(HANDOFF)/$(TOP).odb) $(router_session) flow/export/views.tcl > $(VIEWS)/$$corner.log 2>&1 || exit 1; \
	    grep -h "worst slack" $(VIEWS)/$$corner.log | sed "s/^/$$corner: /"; \
	  done && \
	  VIEW_DIR=$(abspath $(VIEWS)) DB_FILE=$(abspath $(HANDOFF)/$(TOP).odb) $(router_session) flow/export/abstract.tcl > $(VIEWS)/abstract.log 2>&1 && \
	  grep -h "^abstract:" $(VIEWS)/abstract.log | tail -n 1 && \
	  for mode in func scan_shift; do \
	    for corner in SS TT FF; do \
	      VIEW_CORNER=$$corner VIEW_SPEF=$(abspath $(VIEWS)/$(TOP).spef) DEF_FILE=$(abspath $(HANDOFF)/$(TOP).def) \
	        SDC_ROLE=constraints SDC_FILE=$(abspath constraints/$$mode.sdc) SDC_OUT=$(abspath $(VIEWS))/$(TOP)_$${mode}_$$corner.sdc \
	        PORT_SLACKS=$(abspath $(VIEWS))/sdc/$${mode}_$$corner.txt \
	        $(OPENROAD) -no_init -exit -threads 8 flow/export/sdc_views.tcl > $(VIEWS)/sdc/$${mode}_$$corner.log 2>&1 || exit 1; \
	      VIEW_CORNER=$$corner VIEW_SPEF=$(abspath $(VIEWS)/$(TOP).spef) DEF_FILE=$(abspath $(HANDOFF)/$(TOP).def) \
	        SDC_ROLE=view SDC_FILE=$(abspath $(VIEWS))/$(TOP)_$${mode}_$$corner.sdc PORT_SLACKS=$(abspath $(VIEWS))/sdc/$${mode}_$$corner.txt \
	        $(OPENROAD) -no_init -exit -threads 8 flow/export/sdc_views.tcl > $(VIEWS)/sdc/$${mode}_$${corner}_view.log 2>&1; \
	      status=$$?; grep -h -A 10 "^sdc view: $(TOP)" $(VIEWS)/sdc/$${mode}_$${corner}_view.log; \
	      [ $$status -eq 0 ] || { tail -n 5 $(VIEWS)/sdc/$${mode}_$${corner}_view.log; exit 1; }; \
	    done; \
	  done && \
	  cp $(HANDOFF)/$(TOP).gds $(VIEWS)/$(TOP).gds)

.PHONY: synth floorplan place cts route final eco views

# A few port arcs of each Liberty view against flat timing of the same layout
# with the sign-off's database, libraries and parasitics of that corner, so a
# whole sign-off run of this layout comes first (SIGNOFF_RUN). The flat side
# runs in OpenROAD, which writes the sign-off's database.
SIGNOFF_RUN ?= $(BUILD)/signoff/$(TOP)
ARCS := $(VIEWS)/arcs
ARC_PORT_CLOCKS := fab_req_sop clk_core mc_wr_ready clk_core reg_wdata[0] clk_reg \
	fab_cpl_valid clk_core mc_wr_data[5] clk_core reg_ack clk_reg
view-arcs: views
	@test -f $(SIGNOFF_RUN)/layout/final.odb || { echo "view-arcs: no sign-off layout in $(SIGNOFF_RUN)" >&2; exit 1; }
	@python3 -c 'import hashlib, json, sys; ran = json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]); \
	  sys.exit(0 if ran == hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest() else "view-arcs: the sign-off run in $(SIGNOFF_RUN) judged another layout")' \
	  $(SIGNOFF_RUN)/report.json $(HANDOFF)/$(TOP).def
	rm -rf $(ARCS) && mkdir -p $(ARCS)
	for corner in SS TT FF; do \
	  for side in flat view; do \
	    ARC_SIDE=$$side ARC_CORNER=$$corner ARC_PORTS='$(ARC_PORT_CLOCKS)' ARC_LIB_COPIES=$(abspath $(SIGNOFF_RUN)/liberty) \
	      ARC_DB=$(abspath $(SIGNOFF_RUN)/layout/final.odb) ARC_SPEF=$(abspath $(SIGNOFF_RUN)/parasitics/$$corner.spef) \
	      ARC_VIEW=$(abspath $(VIEWS)/$(TOP)_$$corner.lib) ARC_VIEW_NETLIST=$(abspath $(VIEWS)/$(TOP).v) \
	      ARC_SDC=$(abspath constraints/func.sdc) ARC_OUT=$(abspath $(ARCS))/$${corner}_$$side.tsv \
	      $$(if [ $$side = flat ]; then echo '$(OPENROAD) -no_init -exit -threads 8'; else echo '$(router_session)'; fi) \
	      flow/export/view_arcs.tcl > $(ARCS)/$${corner}_$$side.log 2>&1 || exit 1; \
	  done; \
	  grep -h "worst slack" $(ARCS)/$${corner}_flat.log | sed "s/^/$$corner flat: /"; \
	done
	python3 flow/export/arcs_table.py $(ARCS) | tee $(ARCS)/arcs.rst

.PHONY: view-arcs

# the README's layout picture, drawn from the GDS of the layout that is handed off
picture: eco
	PICTURE_GDS=$(abspath $(HANDOFF)/$(TOP).gds) PICTURE_PNG=$(abspath doc/figures/layout.png) \
	  $${PYTHON_EXE:-python3} flow/export/picture.py

.PHONY: picture

# placed cells of the layout that is handed off by the step that made them, held to the
# release's bound on placed standard cells (taps, fill and macros left out)
PLACED_CELL_LIMIT ?= 88000
cells-by-origin: eco
	DEF_FILE=$(abspath $(HANDOFF)/$(TOP).def) BREAKDOWN_FILE=$(abspath $(HANDOFF)/cells_by_origin.txt) PLACED_CELL_LIMIT=$(PLACED_CELL_LIMIT) \
	  openroad -exit -no_init flow/export/breakdown.tcl

.PHONY: cells-by-origin
