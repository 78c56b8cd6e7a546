SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
OPENROAD ?= openroad

ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_function
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/db/3_place.def --out $(BUILD)/signoff/ci_early
	CHECK_DB=$(BUILD)/flow/db/3_place.def CHECK_SCAN_CHAINS=$(RESULTS)/scan_chains.txt $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory check-flow
	$(MAKE) --no-print-directory equiv

.PHONY: ci
