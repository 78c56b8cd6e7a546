# Release 1.2: ENTRIES_PEAK added to the signed-off base layout in metal alone

RESYNTH_DIR := $(BUILD)/resynth
RESYNTH := $(RESYNTH_DIR)/$(TOP).v
RESYNTH_FILES = $(call design_field,design.json,files)
RESYNTH_DEFINES = $(call design_field,design.json,defines)
METAL_ECO := $(BUILD)/flow/metal_eco
METAL_ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/metal_eco
METAL_ECO_KIT := $(FLOW_HOME)/platforms/asap7
METAL_ECO_LIBS = $(foreach group,SIMPLE INVBUF AO OA SEQ,$(firstword $(sort $(wildcard $(METAL_ECO_KIT)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*))))
METAL_ECO_LEFS = $(METAL_ECO_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(METAL_ECO_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF_FILES)

# The changed nets may use the signal layers, M1 to M7 with V1 to V6; every
# other net keeps its wires on every layer. Limited to M5, the router left
# about 80 violations after 24 iterations among the held wires, and M8 and
# M9 carry the supply grid alone.
ECO_BOTTOM_LAYER = M2
ECO_TOP_LAYER = M7
# router iterations in a pass, and passes after the first: each frees the
# held nets that the violations of the pass before name, the router's own and
# those between a new and a held wire that the rule check of the spliced
# layout found (the router does not check corner spacing against the held
# shapes); hold.tcl frees signal nets of up to eight pins. The pass with the
# fewest is kept, the later one of equals, where one of the router's own
# counts ten of the others, since the line-end step below closes most corner
# markers between nets and nothing closes a short. Where a new wire's end
# still meets a held wire's corner, corners.tcl extends one of the two ends
# into a parallel run (ECO_CORNER_ROUNDS below); the sign-off's routing check
# judges the result. A
# freed net whose pin the router loses (DRT-0206) is held again from then on,
# and the passes go on, as is one whose pin the wires miss though the router
# passed them (reach.py); a pass with such an open counts 100 violations for
# it and is kept only when every pass has one. Blocking the places of those violations instead left more
# violations after each pass (40, 48, 50).
ECO_ROUTE_ITERATIONS = 24
ECO_ROUTE_PASSES = 6
# Line-end rounds on the kept pass's spliced layout: each round extends the
# line ends at the corner markers that the round before left, the held net's
# end where the routed net's is blocked, and is kept only if the rule check
# then finds fewer violations in its box; the first round that finds none to
# extend, or gains nothing, ends them.
ECO_CORNER_ROUNDS = 3
# steps of the spare assignment's timed annealing
ECO_ANNEALING_STEPS = 300000

METAL_ECO_INPUTS = flow/metal_eco/metal_eco.mk flow/metal_eco/patch.sv flow/metal_eco/patch.sdc tools/tools.mk flow/metal_eco/points.txt \
	flow/metal_eco/spare_lib.py flow/metal_eco/patch_cells.py flow/metal_eco/apply.tcl flow/metal_eco/hold.tcl \
	flow/metal_eco/route.tcl flow/metal_eco/free_nets.py flow/metal_eco/delay_model.py flow/metal_eco/nets.tcl flow/metal_eco/corners.tcl flow/metal_eco/extend.py flow/metal_eco/reach.py flow/metal_eco/guides.py flow/metal_eco/splice.py flow/metal_eco/finish.tcl flow/metal_eco/timing.tcl flow/metal_eco/estimate.tcl flow/metal_eco/check.tcl flow/metal_eco/latency.tcl \
	flow/eco/extract.tcl flow/spares/plan.txt

# the new RTL, synthesized as the reference netlist of the metal-only layout
resynth:
	$(call stage,resynth,none,design.json $(RESYNTH_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk,synthesis,$(RESYNTH), \
	  mkdir -p $(RESYNTH_DIR) && \
	  $(call synthesize,$(TOP),$(RESYNTH),constraints/func.sdc,$(RESYNTH_FILES),$(RESYNTH_DEFINES)) > $(RESYNTH_DIR)/$(TOP).log 2>&1 && \
	  $(call synthesis_summary,$(RESYNTH_DIR)/$(TOP).log))

metal_eco_env = LEF_FILES='$(METAL_ECO_LEFS)' ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)

# The patch is mapped onto the spares' masters, rewired into the base
# database, and its nets routed with every other net held; the routed nets
# are spliced into the base layout's DEF.
metal-eco: eco
	$(call stage,metal_eco,eco,$(METAL_ECO_INPUTS),routing,$(METAL_ECO)/$(TOP).def, \
	  rm -rf $(METAL_ECO) $(METAL_ECO_RESULTS) && mkdir -p $(METAL_ECO)/route $(METAL_ECO_RESULTS) \
	    $(FLOW_WORK)/logs/asap7/$(TOP)/metal_eco $(FLOW_WORK)/reports/asap7/$(TOP)/metal_eco && \
	  python3 flow/metal_eco/spare_lib.py $(METAL_ECO)/spares.lib flow/spares/plan.txt $(METAL_ECO_LIBS) && \
	  python3 flow/metal_eco/delay_model.py $(METAL_ECO)/delay_model.txt flow/spares/plan.txt $(METAL_ECO_LIBS) && \
	  $(call synthesize_patch,ulu_metal_eco_patch,$(METAL_ECO)/spares.lib,$(METAL_ECO)/patch.v,flow/metal_eco/patch.sv,flow/metal_eco/patch.sdc) \
	    > $(METAL_ECO)/patch.log 2>&1 && \
	  python3 flow/metal_eco/patch_cells.py $(METAL_ECO)/patch.v $(METAL_ECO)/patch.tcl && \
	  $(metal_eco_env) DEF_FILE=$(abspath $(ECO)/$(TOP).def) SPEF_FILE=$(abspath $(ECO)/$(TOP).spef) LEDUC_SDC=$(abspath constraints/func.sdc) \
	    POINTS=flow/metal_eco/points.txt LATENCY_OUT=$(abspath $(METAL_ECO)/latency.txt) $(OPENROAD) -no_init -exit -threads 8 flow/metal_eco/latency.tcl \
	    > $(METAL_ECO)/latency.log 2>&1 && tail -n 1 $(METAL_ECO)/latency.log && \
	  $(metal_eco_env) DB_IN=$(abspath $(ECO)/$(TOP).odb) PLATFORM_DIR=$(METAL_ECO_KIT) PATCH_TCL=$(abspath $(METAL_ECO)/patch.tcl) \
	    POINTS=flow/metal_eco/points.txt REPORT_DIR=$(abspath $(METAL_ECO)) GUIDES_OUT=$(abspath $(METAL_ECO)/route/eco.guide) \
	    DEF_OUT=$(abspath $(METAL_ECO)/patched.def) CHANGED_OUT=$(abspath $(METAL_ECO)/changed.txt) \
	    REPORT_FILE=$(abspath $(METAL_ECO)/spares_used.txt) LATENCY=$(abspath $(METAL_ECO)/latency.txt) \
	    DELAY_MODEL=$(abspath $(METAL_ECO)/delay_model.txt) ECO_ANNEALING_STEPS=$(ECO_ANNEALING_STEPS) \
	    ECO_MODEL_DUMP=$(abspath $(METAL_ECO)/model_timing.txt) \
	    $(router_session) flow/metal_eco/apply.tcl > $(METAL_ECO)/apply.log 2>&1 && \
	  grep -h "^metal ECO" $(METAL_ECO)/apply.log && \
	  $(metal_eco_env) TIMING_CORNER=SS DEF_FILE=$(abspath $(METAL_ECO)/patched.def) LEDUC_SDC=$(abspath constraints/func.sdc) \
	    $(OPENROAD) -no_init -exit -threads 8 flow/metal_eco/estimate.tcl > $(METAL_ECO)/estimate_SS.txt 2>&1 && \
	  grep -h "^metal ECO estimate" $(METAL_ECO)/estimate_SS.txt && \
	  touch $(METAL_ECO)/route/free.txt $(METAL_ECO)/route/held.txt && best=-1 && \
	  for pass in $$(seq 1 $(ECO_ROUTE_PASSES)); do \
	    $(metal_eco_env) DEF_IN=$(abspath $(METAL_ECO)/patched.def) CHANGED_NETS=$(abspath $(METAL_ECO)/changed.txt) \
	      FREE_NETS=$(abspath $(METAL_ECO)/route/free.txt) ROUTE_NETS_OUT=$(abspath $(METAL_ECO)/route/nets.txt) \
	      DEF_OUT=$(abspath $(METAL_ECO)/route/held.def) \
	      $(router_session) flow/metal_eco/hold.tcl > $(METAL_ECO)/route/hold_$$pass.log 2>&1 || exit 1; \
	    python3 flow/metal_eco/guides.py $(METAL_ECO)/route/eco.guide $(METAL_ECO)/route/nets.txt $(METAL_ECO)/route/nets.guide \
	      $(ECO_TOP_LAYER) || exit 1; \
	    $(metal_eco_env) DEF_IN=$(abspath $(METAL_ECO)/route/held.def) GUIDES=$(abspath $(METAL_ECO)/route/nets.guide) \
	      CHANGED_NETS=$(abspath $(METAL_ECO)/route/nets.txt) DRC_OUT=$(abspath $(METAL_ECO)/route/drc_$$pass.rpt) \
	      DEF_OUT=$(abspath $(METAL_ECO)/route/routed.def) \
	      $(OPENROAD) -no_init -exit -threads 8 flow/metal_eco/route.tcl > $(METAL_ECO)/route/route_$$pass.log 2>&1 || \
	      { sed -n 's/.*checkConnectivity break. net \([^ ]*\).*/\1/p' $(METAL_ECO)/route/route_$$pass.log | sort -u > $(METAL_ECO)/route/broken_$$pass.txt; \
	        freed=yes; for net in $$(cat $(METAL_ECO)/route/broken_$$pass.txt); do grep -qxF "$$net" $(METAL_ECO)/route/free.txt || freed=no; done; \
	        if [ $$best -ge 0 ] && [ -s $(METAL_ECO)/route/broken_$$pass.txt ] && [ $$freed = yes ]; then \
	          cat $(METAL_ECO)/route/broken_$$pass.txt >> $(METAL_ECO)/route/held.txt; \
	          { grep -vxFf $(METAL_ECO)/route/held.txt $(METAL_ECO)/route/free.txt || true; } > $(METAL_ECO)/route/free_kept.txt; \
	          mv $(METAL_ECO)/route/free_kept.txt $(METAL_ECO)/route/free.txt; \
	          echo "metal-eco: route pass $$pass lost a pin of freed nets $$(tr '\n' ' ' < $(METAL_ECO)/route/broken_$$pass.txt)and holds them from now on"; \
	          continue; \
	        fi; \
	        if [ $$best -lt 0 ]; then exit 1; fi; echo "metal-eco: route pass $$pass stopped (route_$$pass.log); the passes end"; break; }; \
	    python3 flow/metal_eco/reach.py $(METAL_ECO)/route/routed.def $(METAL_ECO)/route/nets.txt $(METAL_ECO_LEFS) \
	      > $(METAL_ECO)/route/reach_$$pass.txt || exit 1; \
	    opens=$$(sed -n 's/^reach: \([0-9]*\) of .*/\1/p' $(METAL_ECO)/route/reach_$$pass.txt); \
	    for net in $$(sed -n 's/^\([^ ]*\) [^ ]*\/[^ ]*$$/\1/p' $(METAL_ECO)/route/reach_$$pass.txt); do \
	      if grep -qxF "$$net" $(METAL_ECO)/route/free.txt; then echo "$$net" >> $(METAL_ECO)/route/held.txt; fi; \
	    done; \
	    python3 flow/metal_eco/splice.py $(METAL_ECO)/patched.def $(METAL_ECO)/route/routed.def $(METAL_ECO)/route/nets.txt \
	      $(METAL_ECO)/route/spliced.def || exit 1; \
	    $(metal_eco_env) DEF_IN=$(abspath $(METAL_ECO)/route/spliced.def) CHANGED_NETS=$(abspath $(METAL_ECO)/route/nets.txt) \
	      DRC_OUT=$(abspath $(METAL_ECO)/route/check_$$pass.rpt) \
	      $(OPENROAD) -no_init -exit -threads 8 flow/metal_eco/check.tcl > $(METAL_ECO)/route/check_$$pass.log 2>&1 || exit 1; \
	    own=$$(python3 flow/metal_eco/free_nets.py $(METAL_ECO)/route/drc_$$pass.rpt $(METAL_ECO)/route/nets.txt $(METAL_ECO)/route/free.txt \
	      | sed -n 's/^free_nets: \([0-9]*\) violations.*/\1/p'); \
	    spliced=$$(python3 flow/metal_eco/free_nets.py --between $(METAL_ECO)/route/check_$$pass.rpt $(METAL_ECO)/route/nets.txt \
	      $(METAL_ECO)/route/free.txt | sed -n 's/^free_nets: \([0-9]*\) violations.*/\1/p'); \
	    if [ -z "$$own" ] || [ -z "$$spliced" ] || [ -z "$$opens" ]; then echo "metal-eco: a violation report of pass $$pass was not read"; exit 1; fi; \
	    { grep -vxFf $(METAL_ECO)/route/held.txt $(METAL_ECO)/route/free.txt || true; } > $(METAL_ECO)/route/free_kept.txt; \
	    mv $(METAL_ECO)/route/free_kept.txt $(METAL_ECO)/route/free.txt; \
	    violations=$$((10 * own + spliced + 100 * opens)); \
	    echo "metal-eco: route pass $$pass: $$(grep -c . $(METAL_ECO)/route/nets.txt) nets; $$own violations by the router and $$spliced more between nets in the spliced layout; $$opens pins not reached"; \
	    if [ $$best -lt 0 ] || [ $$violations -le $$best ]; then \
	      best=$$violations; cp $(METAL_ECO)/route/routed.def $(METAL_ECO)/route/best.def; cp $(METAL_ECO)/route/nets.txt $(METAL_ECO)/route/best_nets.txt; \
	      cp $(METAL_ECO)/route/spliced.def $(METAL_ECO)/route/best_spliced.def; cp $(METAL_ECO)/route/check_$$pass.rpt $(METAL_ECO)/route/best_check.rpt; \
	    fi; \
	    if [ $$violations -eq 0 ]; then break; fi; \
	  done && \
	  echo "metal-eco: the route kept counts $$best" && \
	  cp $(METAL_ECO)/route/best_spliced.def $(METAL_ECO)/route/final.def && \
  cp $(METAL_ECO)/route/best_check.rpt $(METAL_ECO)/route/final_check.rpt && \
  for round in $$(seq 1 $(ECO_CORNER_ROUNDS)); do \
    grep -q "^violation type: " $(METAL_ECO)/route/final_check.rpt || break; \
    $(metal_eco_env) DEF_IN=$(abspath $(METAL_ECO)/route/final.def) DRC_REPORT=$(abspath $(METAL_ECO)/route/final_check.rpt) \
      ROUTE_NETS=$(abspath $(METAL_ECO)/route/best_nets.txt) SEGMENTS_OUT=$(abspath $(METAL_ECO)/route/corners_$$round.txt) \
      $(OPENROAD) -no_init -exit -threads 8 flow/metal_eco/corners.tcl > $(METAL_ECO)/route/corners_$$round.log 2>&1 || exit 1; \
    grep -h "^metal ECO corners: [0-9]* violations" $(METAL_ECO)/route/corners_$$round.log || exit 1; \
    [ -s $(METAL_ECO)/route/corners_$$round.txt ] || break; \
    python3 flow/metal_eco/extend.py $(METAL_ECO)/route/final.def $(METAL_ECO)/route/corners_$$round.txt \
      $(METAL_ECO)/route/extended_$$round.def || exit 1; \
    $(metal_eco_env) DEF_IN=$(abspath $(METAL_ECO)/route/extended_$$round.def) CHANGED_NETS=$(abspath $(METAL_ECO)/route/best_nets.txt) \
      DRC_OUT=$(abspath $(METAL_ECO)/route/check_extended_$$round.rpt) \
      $(OPENROAD) -no_init -exit -threads 8 flow/metal_eco/check.tcl > $(METAL_ECO)/route/check_extended_$$round.log 2>&1 || exit 1; \
    before=$$(grep -c "^violation type: " $(METAL_ECO)/route/final_check.rpt); \
    after=$$(grep -c "^violation type: " $(METAL_ECO)/route/check_extended_$$round.rpt); \
    echo "metal-eco: line-end round $$round: $$(grep -c . $(METAL_ECO)/route/corners_$$round.txt) line ends extended; $$before violations in the checked box before and $$after after"; \
    if [ $$after -ge $$before ]; then break; fi; \
    mv $(METAL_ECO)/route/extended_$$round.def $(METAL_ECO)/route/final.def; \
    cp $(METAL_ECO)/route/check_extended_$$round.rpt $(METAL_ECO)/route/final_check.rpt; \
  done && \
  cp $(METAL_ECO)/route/final.def $(METAL_ECO_RESULTS)/6_final.def && \
  $(FLOW_MAKE) FLOW_VARIANT=metal_eco do-gds && \
	  $(metal_eco_env) DEF_FILE=$(METAL_ECO_RESULTS)/6_final.def DB_OUT=$(abspath $(METAL_ECO)/$(TOP).odb) \
	    NETLIST_OUT=$(abspath $(METAL_ECO)/$(TOP).v) $(router_session) flow/metal_eco/finish.tcl > $(METAL_ECO)/finish.log 2>&1 && \
	  cp $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO)/$(TOP).gds && cp $(METAL_ECO_RESULTS)/6_final.def $(METAL_ECO)/$(TOP).def && \
	  $(call extract,$(METAL_ECO)/$(TOP).def,$(METAL_ECO)/$(TOP).spef) > $(METAL_ECO)/extract.log 2>&1 && \
	  for corner in SS FF; do \
	    $(metal_eco_env) TIMING_CORNER=$$corner DEF_FILE=$(abspath $(METAL_ECO)/$(TOP).def) SPEF_FILE=$(abspath $(METAL_ECO)/$(TOP).spef) \
	      LEDUC_SDC=$(abspath constraints/func.sdc) $(OPENROAD) -no_init -exit -threads 8 flow/metal_eco/timing.tcl \
	      > $(METAL_ECO)/timing_$$corner.txt 2>&1 || exit 1; \
	    grep -h "^metal ECO timing" $(METAL_ECO)/timing_$$corner.txt; \
	  done)

.PHONY: resynth metal-eco
