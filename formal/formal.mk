# FORMAL PROOFS
FORMAL_BUILD = $(BUILD)/formal
ARMED_SOURCES = rtl/frm_pkg.sv rtl/frm_sync.sv rtl/frm_mbist_control.sv formal/mbist_armed_mutant.tcl

.PHONY: proof-armed proof-armed-fails

# The top's surviving mutant: the IDLE term of the IDLE, FINISHED match inverted in the logic of armed.
$(FORMAL_BUILD)/frm_mbist_control_survivor.v: $(ARMED_SOURCES)
	mkdir -p $(FORMAL_BUILD)
	yosys -q -l $(FORMAL_BUILD)/survivor_mutant.log -p 'tcl formal/mbist_armed_mutant.tcl inv A 0 $@'

# The same match stuck at 0, so that starting a run no longer clears armed.
$(FORMAL_BUILD)/frm_mbist_control_stuck.v: $(ARMED_SOURCES)
	mkdir -p $(FORMAL_BUILD)
	yosys -q -l $(FORMAL_BUILD)/stuck_mutant.log -p 'tcl formal/mbist_armed_mutant.tcl const0 Y 0 $@'

proof-armed: $(FORMAL_BUILD)/frm_mbist_control_survivor.v
	sby -f -d $(FORMAL_BUILD)/armed_survivor formal/mbist_armed.sby survivor

# The miter must fail from reset on the stuck mutant with a changed output. Armed then stays set
# through a run, and a start still high at its end begins another run.
proof-armed-fails: $(FORMAL_BUILD)/frm_mbist_control_stuck.v
	@sby -f -d $(FORMAL_BUILD)/armed_stuck formal/mbist_armed.sby stuck > $(FORMAL_BUILD)/armed_stuck.log 2>&1; \
	status=$$?; \
	grep -E "counterexample trace \[basecase\]|failed assertion|DONE" $(FORMAL_BUILD)/armed_stuck.log; \
	if [ $$status -ne 2 ]; then echo "the stuck mutant was not shown to fail"; exit 1; fi; \
	grep -q "counterexample trace \[basecase\]" $(FORMAL_BUILD)/armed_stuck.log && \
	grep -Eq "failed assertion mbist_armed_miter\.(hold|engine_start|bist_active|done)_equal " $(FORMAL_BUILD)/armed_stuck.log
	@echo "the stuck mutant was caught"
