# Proof that ENTRIES_PEAK's address decode, registered in two halves and
# joined after them, and its write strobe, registered from DECODE, behave as
# the one-register decode and the EXECUTE-state strobe that they replaced:
# ulu_regs_core of PEAK_PROOF_OLD against the working tree's, every output
# equal in every cycle from a common all-zero start. SymbiYosys (abc pdr),
# with clock gates modelled as latches (gate_model.sv) on both sides.
PEAK_PROOF_OLD ?= 53f0e1c
PEAK_PROOF_DIR ?= $(abspath $(BUILD))/proof_peak_decode
PEAK_PROOF_TIMEOUT ?= 1800
# a sed script for the new version, for the self-test
PEAK_PROOF_PLANT ?=

peak_proof_files = old.sv new.sv ulu_regs_counter.sv gate_model.sv miter.sv

proof-peak-decode:
	@rm -rf $(PEAK_PROOF_DIR) && mkdir -p $(PEAK_PROOF_DIR)
	@git show $(PEAK_PROOF_OLD):rtl/regs/ulu_regs_core.sv > $(PEAK_PROOF_DIR)/old_source.sv
	@cp rtl/regs/ulu_regs_core.sv $(PEAK_PROOF_DIR)/new.sv
	@$(if $(PEAK_PROOF_PLANT),sed -i '$(PEAK_PROOF_PLANT)' $(PEAK_PROOF_DIR)/new.sv && \
	  ! cmp -s rtl/regs/ulu_regs_core.sv $(PEAK_PROOF_DIR)/new.sv || { echo "proof-peak-decode: the plant changed nothing"; exit 1; },true)
	@cp rtl/regs/ulu_regs_counter.sv tests/peak_decode/gate_model.sv $(PEAK_PROOF_DIR)/
	@python3 tests/peak_decode/miter.py ulu_regs_core $(PEAK_PROOF_DIR)/old_source.sv $(PEAK_PROOF_DIR)/new.sv \
	  $(PEAK_PROOF_DIR)/old.sv $(PEAK_PROOF_DIR)/miter.sv
	@printf '%s\n' '[options]' 'mode prove' 'multiclock on' '' '[engines]' 'abc pdr' '' '[script]' \
	  'read_slang $(peak_proof_files) --top miter' 'prep -top miter' 'setundef -init -zero' '' '[files]' $(peak_proof_files) \
	  > $(PEAK_PROOF_DIR)/proof.sby
	@cd $(PEAK_PROOF_DIR) && timeout $(PEAK_PROOF_TIMEOUT) sby -f proof.sby > sby.log 2>&1; status=$$?; \
	  grep -E 'summary: (engine|Elapsed clock)|failed assertion|DONE' $(PEAK_PROOF_DIR)/sby.log | sed 's/^SBY *[0-9:]* /  /'; \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(PEAK_PROOF_DIR)/sby.log; then echo PASS; else echo FAIL; exit 1; fi

# the low half compared against ENTRIES_BUSY's address must be found
proof-peak-decode-selftest:
	@$(MAKE) --no-print-directory proof-peak-decode PEAK_PROOF_DIR=$(abspath $(BUILD))/proof_peak_decode_selftest \
	  PEAK_PROOF_PLANT="/peak_addr_low  <=/s/REG_ENTRIES_PEAK/REG_ENTRIES_BUSY/" \
	  > $(BUILD)/proof_peak_decode_selftest.log 2>&1; status=$$?; cat $(BUILD)/proof_peak_decode_selftest.log; \
	  if [ $$status -ne 0 ] && grep -q 'failed assertion' $(BUILD)/proof_peak_decode_selftest.log; then \
	    echo "proof-peak-decode-selftest: the planted decode was found"; echo PASS; \
	  else echo "proof-peak-decode-selftest: the planted decode was not found"; echo FAIL; exit 1; fi

.PHONY: proof-peak-decode proof-peak-decode-selftest
