# lifecycle probe on the workload run, built apart from the bench so that the
# bench and its file list stay as they are
PROBE_DIR := $(BUILD)/probe
PROBE_FILES := tb/probe/ulu_lifecycle_probe.sv
PROBE_RUN ?= +test=workload

.PHONY: bench-probe

$(PROBE_DIR)/files.f: FORCE
	@mkdir -p $(PROBE_DIR)
	@test -n "$(BENCH_DUT)" || { echo "probe: no design files (design.json or BENCH_DUT)"; exit 1; }
	@printf '%s\n' $(addprefix +incdir+,$(BENCH_INC)) $(BENCH_DUT) $(BENCH_FILES) $(PROBE_FILES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(PROBE_DIR)/obj/$(BENCH_TOP): $(PROBE_DIR)/files.f $(BENCH_FILES) $(BENCH_DUT) $(PROBE_FILES)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) --Mdir $(PROBE_DIR)/obj -o $(BENCH_TOP) -f $(PROBE_DIR)/files.f \
	  > $(PROBE_DIR)/build.log 2>&1 || { tail -40 $(PROBE_DIR)/build.log; exit 1; }

# the run must pass and the probe must have reported its window
bench-probe: $(PROBE_DIR)/obj/$(BENCH_TOP)
	@$(PROBE_DIR)/obj/$(BENCH_TOP) $(PROBE_RUN) $(BENCH_PERIOD) > $(PROBE_DIR)/workload.log 2>&1; \
	grep -e '^probe:' -e '^FIGURE' -e '^workload:' $(PROBE_DIR)/workload.log; \
	grep -q '^BENCH PASS' $(PROBE_DIR)/workload.log || { echo "probe: the run did not pass"; exit 1; }; \
	grep -q '^probe: window after' $(PROBE_DIR)/workload.log || { echo "probe: no window reported"; exit 1; }
