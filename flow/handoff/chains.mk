# CHAIN ORDER
# The 40 chains of the whole block, traced through both final databases and held to both levels' chain files.
TOP_HANDOFF_CHAINS = $(TOP_RESULTS)/scan_chains.txt
SLICE_HANDOFF_CHAINS = $(SLICE_BUILD)/scan_chains.txt
HANDOFF_CHAIN_ORDER = $(HANDOFF)/gimbal_frm_chain_order.txt
HANDOFF_CHAIN_LOG = $(HANDOFF_LOGS)/gimbal_frm_chain_order.log
HANDOFF_CHAINS_FAILS ?= $(BUILD)/handoff_chains_fails

# Arguments: top database, top chain file, slice chain file, output file, log.
handoff_chain_order = HANDOFF_ODB=$(1) HANDOFF_CHAINS=$(2) \
	HANDOFF_SLICE_ODB=$(SLICE_HANDOFF_ODB) HANDOFF_SLICE_CHAINS=$(3) HANDOFF_OUT=$(4) \
	openroad -no_init -exit -threads 2 -log $(5) $(HANDOFF_SCRIPTS)/chains.tcl

.PHONY: handoff-chains handoff-chains-fails

handoff: handoff-chains

handoff-chains:
	$(call handoff_require,$(TOP_HANDOFF_ODB) $(TOP_HANDOFF_CHAINS) $(SLICE_HANDOFF_ODB) $(SLICE_HANDOFF_CHAINS))
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(call handoff_chain_order,$(TOP_HANDOFF_ODB),$(TOP_HANDOFF_CHAINS),$(SLICE_HANDOFF_CHAINS),$(HANDOFF_CHAIN_ORDER),$(HANDOFF_CHAIN_LOG))

# The generator must fail on a top whose chain 7 is cut ahead of its slice, on one whose lockup latch in
# chain 12 is bypassed, on a top chain file that lacks a flop of chain 3, and on a slice chain file with two
# neighbouring flops of chain 5 swapped. None of them may leave a file.
handoff-chains-fails:
	$(call handoff_require,$(TOP_HANDOFF_ODB) $(TOP_HANDOFF_CHAINS) $(SLICE_HANDOFF_ODB) $(SLICE_HANDOFF_CHAINS))
	@mkdir -p $(HANDOFF_CHAINS_FAILS)
	@echo 'read_db $(TOP_HANDOFF_ODB); [[[ord::get_db_block] findInst scan_lockup_7_96] findITerm D] disconnect; write_db $(HANDOFF_CHAINS_FAILS)/cut.odb' \
		> $(HANDOFF_CHAINS_FAILS)/cut.tcl
	@echo 'read_db $(TOP_HANDOFF_ODB); set latch [[ord::get_db_block] findInst scan_lockup_12_80]; set data [[$$latch findITerm D] getNet]; foreach pin [[[$$latch findITerm Q] getNet] getITerms] { if {[$$pin isInputSignal]} { $$pin disconnect; $$pin connect $$data } }; odb::dbInst_destroy $$latch; write_db $(HANDOFF_CHAINS_FAILS)/bypassed.odb' \
		> $(HANDOFF_CHAINS_FAILS)/bypassed.tcl
	@for edit in cut bypassed; do \
		openroad -no_init -exit $(HANDOFF_CHAINS_FAILS)/$$edit.tcl > $(HANDOFF_CHAINS_FAILS)/$$edit.edit.log 2>&1 \
			|| { echo "the $$edit database was not written"; exit 1; }; \
	done
	@awk '!($$1 == 3 && $$2 == 40 && $$4 ~ /^SDF/)' $(TOP_HANDOFF_CHAINS) > $(HANDOFF_CHAINS_FAILS)/flop_missing.txt
	@awk '$$1 == 5 && $$2 == 100 && $$4 ~ /^SDF/ { held = $$0; next } { print } held != "" && $$1 == 5 && $$2 == 101 { print held; held = "" }' \
		$(SLICE_HANDOFF_CHAINS) > $(HANDOFF_CHAINS_FAILS)/flops_swapped.txt
	@for case in "cut $(HANDOFF_CHAINS_FAILS)/cut.odb $(TOP_HANDOFF_CHAINS) $(SLICE_HANDOFF_CHAINS)" \
		"bypassed $(HANDOFF_CHAINS_FAILS)/bypassed.odb $(TOP_HANDOFF_CHAINS) $(SLICE_HANDOFF_CHAINS)" \
		"flop_missing $(TOP_HANDOFF_ODB) $(HANDOFF_CHAINS_FAILS)/flop_missing.txt $(SLICE_HANDOFF_CHAINS)" \
		"flops_swapped $(TOP_HANDOFF_ODB) $(TOP_HANDOFF_CHAINS) $(HANDOFF_CHAINS_FAILS)/flops_swapped.txt"; do \
		set -- $$case; \
		rm -f $(HANDOFF_CHAINS_FAILS)/$$1_order.txt; \
		$(call handoff_chain_order,$$2,$$3,$$4,$(HANDOFF_CHAINS_FAILS)/$$1_order.txt,$(HANDOFF_CHAINS_FAILS)/$$1.log) \
			> /dev/null 2>&1; \
		status=$$?; \
		grep -E "^\[(WARNING|ERROR) FLW-109" $(HANDOFF_CHAINS_FAILS)/$$1.log; \
		if [ $$status -eq 0 ]; then echo "the $$1 case passed"; exit 1; fi; \
		if [ -e $(HANDOFF_CHAINS_FAILS)/$$1_order.txt ]; then echo "the $$1 case left a chain order file"; exit 1; fi; \
	done
	@grep -q "^\[WARNING FLW-1091\] gimbal_frm chain 7 can't be traced: it reaches no scan input after " $(HANDOFF_CHAINS_FAILS)/cut.log
	@grep -q "^\[WARNING FLW-1093\] gimbal_frm chain 12: no lockup latch from " $(HANDOFF_CHAINS_FAILS)/bypassed.log
	@grep -q "^\[WARNING FLW-1092\] gimbal_frm chain 3: [0-9]* flops traced, [0-9]* in the chain file" $(HANDOFF_CHAINS_FAILS)/flop_missing.log
	@grep -q "^\[WARNING FLW-1092\] frm_slice chain 5: flops differ from the chain file at number 100, " $(HANDOFF_CHAINS_FAILS)/flops_swapped.log
	@rm -f $(HANDOFF_CHAINS_FAILS)/cut.odb $(HANDOFF_CHAINS_FAILS)/bypassed.odb
	@echo "the cut chain, the bypassed latch and both wrong chain files were caught"

ifeq ($(TOP_ECO),1)
handoff-chains handoff-chains-fails: private TOP_RESULTS = $(TOP_FINAL)
endif
ifeq ($(SLICE_ECO),1)
handoff-chains handoff-chains-fails: private SLICE_RESULTS = $(SLICE_ECO_RESULTS)
endif
