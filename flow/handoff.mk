# HAND-OFF
HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)_logs
HANDOFF_SCRIPTS = $(CURDIR)/flow/handoff
HANDOFF_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_MODES = func bist shift capture
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

# The writers read the final database. A trial can name another one, and an empty SPEF, on the command line.
SLICE_HANDOFF_ODB = $(SLICE_RESULTS)/6_final.odb
TOP_HANDOFF_ODB = $(TOP_RESULTS)/6_final.odb
TOP_HANDOFF_SPEF = $(TOP_RESULTS)/6_final.spef

SLICE_HANDOFF_INPUTS = $(SLICE_VIEWS)/frm_slice.lef $(SLICE_VIEWS)/frm_slice.gds \
	$(SLICE_VIEWS)/frm_slice_slow.lib $(SLICE_VIEWS)/frm_slice_fast.lib $(SLICE_VIEWS)/frm_slice_typical.lib \
	$(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef $(SLICE_HANDOFF_ODB) $(SLICE_BUILD)/scan_chains.txt
TOP_HANDOFF_INPUTS = $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/scan_chains.txt
TOP_WRITER_INPUTS = $(TOP_HANDOFF_ODB) $(TOP_HANDOFF_SPEF) \
	$(SLICE_VIEWS)/frm_slice_slow.lib $(SLICE_VIEWS)/frm_slice_fast.lib $(SLICE_VIEWS)/frm_slice_typical.lib \
	$(foreach mode,flow $(HANDOFF_MODES),constraints/gimbal_frm_$(mode).sdc)

# Every missing input is named before the target stops.
handoff_require = @missing=0; for input in $(1); do \
	test -f $$input || { echo "HANDOFF FAIL: $$input is missing"; missing=1; }; done; exit $$missing

SLICE_HANDOFF_OPENROAD = HANDOFF_ODB=$(SLICE_HANDOFF_ODB) $(HANDOFF_OPENROAD)
TOP_HANDOFF_OPENROAD = HANDOFF_ODB=$(TOP_HANDOFF_ODB) HANDOFF_SPEF=$(TOP_HANDOFF_SPEF) $(HANDOFF_OPENROAD)
TOP_MEMORY_LIBS = $(HANDOFF_NLDM)/fakeram_256x64.lib $(HANDOFF_NLDM)/fakeregfile_128x64.lib

.PHONY: handoff handoff-slice handoff-slice-views handoff-top handoff-top-abstract handoff-top-views handoff-top-sdc \
	handoff-top-pins

handoff: handoff-slice handoff-top

# SLICE
handoff-slice:
	$(call handoff_require,$(SLICE_HANDOFF_INPUTS))
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	cp $(SLICE_VIEWS)/frm_slice.lef $(SLICE_VIEWS)/frm_slice.gds $(HANDOFF)/
	cp $(SLICE_VIEWS)/frm_slice_slow.lib $(SLICE_VIEWS)/frm_slice_fast.lib $(SLICE_VIEWS)/frm_slice_typical.lib $(HANDOFF)/
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/frm_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/frm_slice.spef
	cp $(SLICE_BUILD)/scan_chains.txt $(HANDOFF)/frm_slice_scan_chains.txt
	HANDOFF_OUT=$(HANDOFF)/frm_slice_pins.txt $(SLICE_HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/frm_slice_pins.log \
		$(HANDOFF_SCRIPTS)/pins.tcl

# TOP
handoff-top: handoff-top-abstract handoff-top-views handoff-top-sdc handoff-top-pins
	$(call handoff_require,$(TOP_HANDOFF_INPUTS))
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/gimbal_frm.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/gimbal_frm.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/gimbal_frm.spef
	cp $(TOP_RESULTS)/scan_chains.txt $(HANDOFF)/gimbal_frm_scan_chains.txt

handoff-top-abstract:
	$(call handoff_require,$(TOP_HANDOFF_ODB))
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	HANDOFF_OUT=$(HANDOFF)/gimbal_frm.lef $(TOP_HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/gimbal_frm_abstract.log \
		$(HANDOFF_SCRIPTS)/abstract.tcl

# The chip times the block in its functional mode, and its scan ports at 10 ns. The test views come from the
# capture mode, whose scan_en is free: with scan_en held at 1, as in shift, the timer passes no clock edge through
# the clock gates, and a view from it has no arcs on the ports of the gated branches. A kept folder loses the
# views of the flow SDC, which bore no mode in their names.
TOP_VIEW_MODES = func capture
TOP_VIEW_CORNERS = slow fast typical

# The top's views read slice views written from the slice's file of the same mode. The views that the top was
# built on come from the slice's flow SDC, which leaves scan_mode and scan_en free and gives them multicycles.
# Each max view has a min view beside it, which holds the early clock-to-output that write_timing_model leaves
# out and is written from the max view in a run of its own.
SLICE_VIEW_WRITER = HANDOFF_ODB=$(SLICE_FINAL)/6_final.odb HANDOFF_SPEF=$(SLICE_FINAL)/6_final.spef \
	HANDOFF_MACRO_LIBS=$(HANDOFF_NLDM)/fakeram_256x128.lib

# EARLY GUARD BANDS
# Each level's min views are written early by a guard band, in ps. The slice's outputs are timed at lumped
# loads, where in the top each drives an RC net whose resistance hides part of its capacitance: on run T24,
# with 1 ps at the top and none in the slice, scan_out[0] came out 1.1 ps after flat timing at SS, although
# the contract's sharpest clk edge (45 ps, against 54.7 ps at u_slice0) takes about 2.5 ps off it. The top
# alone sees each slice's clock pin as a lumped capacitance too, which clocked desc2_ready and desc3_ready
# 0.75 ps later at SS than flat timing on the release 1.0 layout.
SLICE_EARLY_GUARD_PS = 5
TOP_EARLY_GUARD_PS = 1

handoff-slice-views:
	$(call handoff_require,$(SLICE_FINAL)/6_final.odb $(SLICE_FINAL)/6_final.spef)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	for mode in $(TOP_VIEW_MODES); do \
		for corner in $(TOP_VIEW_CORNERS); do \
			view=frm_slice_$${mode}_$$corner; \
			$(SLICE_VIEW_WRITER) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
				HANDOFF_SDC=$(CURDIR)/constraints/frm_slice_$$mode.sdc HANDOFF_OUT=$(HANDOFF_LOGS)/$${view}_model.lib \
				$(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$$view.log $(HANDOFF_SCRIPTS)/views.tcl || exit 1; \
			$(SLICE_VIEW_WRITER) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
				HANDOFF_SDC=$(CURDIR)/constraints/frm_slice_$$mode.sdc HANDOFF_VIEW=$(HANDOFF_LOGS)/$${view}_model.lib \
				HANDOFF_OUT=$(HANDOFF)/$${view}_min.lib HANDOFF_OUT_LATE=$(HANDOFF)/$$view.lib \
				HANDOFF_EARLY_GUARD_PS=$(SLICE_EARLY_GUARD_PS) \
				$(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$${view}_arcs.log $(HANDOFF_SCRIPTS)/output_arcs.tcl || exit 1; \
		done; \
	done

# One openroad run a view, since a run with several corners gives every view the slow clock to output. The
# min view's run times each slice by its max view on late paths and its min view on early ones, so the early
# figures of the scan chain ends through the slices come from the slices' early arcs.
handoff-top-views: handoff-slice-views
	$(call handoff_require,$(TOP_WRITER_INPUTS))
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	rm -f $(HANDOFF)/gimbal_frm_slow.lib $(HANDOFF)/gimbal_frm_fast.lib $(HANDOFF)/gimbal_frm_typical.lib
	for mode in $(TOP_VIEW_MODES); do \
		for corner in $(TOP_VIEW_CORNERS); do \
			view=gimbal_frm_$${mode}_$$corner; \
			HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
				HANDOFF_MACRO_LIBS="$(HANDOFF)/frm_slice_$${mode}_$$corner.lib $(TOP_MEMORY_LIBS)" \
				HANDOFF_SDC=$(CURDIR)/constraints/gimbal_frm_$$mode.sdc HANDOFF_OUT=$(HANDOFF_LOGS)/$${view}_model.lib \
				$(TOP_HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$$view.log $(HANDOFF_SCRIPTS)/views.tcl || exit 1; \
			HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_MACRO_LIBS="$(TOP_MEMORY_LIBS)" \
				HANDOFF_MAX_LIBS=$(HANDOFF)/frm_slice_$${mode}_$$corner.lib \
				HANDOFF_MIN_LIBS=$(HANDOFF)/frm_slice_$${mode}_$${corner}_min.lib \
				HANDOFF_SDC=$(CURDIR)/constraints/gimbal_frm_$$mode.sdc HANDOFF_VIEW=$(HANDOFF_LOGS)/$${view}_model.lib \
				HANDOFF_OUT=$(HANDOFF)/$${view}_min.lib HANDOFF_OUT_LATE=$(HANDOFF)/$$view.lib \
				HANDOFF_EARLY_GUARD_PS=$(TOP_EARLY_GUARD_PS) \
				$(TOP_HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$${view}_arcs.log $(HANDOFF_SCRIPTS)/output_arcs.tcl || exit 1; \
		done; \
	done

# VIEW CHECK
# Each functional and shift view of the top against flat timing of both final levels at a sample of its ports,
# at SS and FF. It reads the hand-off views, or those in VIEW_CHECK_VIEWS, and runs outside CI.
VIEW_CHECK_VIEWS ?= $(HANDOFF)
VIEW_CHECK_OUT ?= $(BUILD)/view_check
VIEW_CHECK_THREADS ?= 4
VIEW_CHECK = SLICE_NETLIST=$(SLICE_RESULTS)/6_final.v SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
	TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	python3 scripts/view_check.py --sta "sta -no_splash -threads $(VIEW_CHECK_THREADS) -exit"

.PHONY: view-check-top view-check-top-fails
view-check-top view-check-top-fails: private SLICE_RESULTS = $(SLICE_ECO_RESULTS)
view-check-top view-check-top-fails: private TOP_RESULTS = $(TOP_FINAL)

view-check-top:
	@status=0; \
	for mode in func capture; do \
		for corner in slow fast; do \
			$(VIEW_CHECK) $(VIEW_CHECK_VIEWS)/gimbal_frm_$${mode}_$$corner.lib \
				--min-view $(VIEW_CHECK_VIEWS)/gimbal_frm_$${mode}_$${corner}_min.lib --mode $$mode --corner $$corner \
				--out $(VIEW_CHECK_OUT) || status=1; \
			echo; \
		done; \
	done; \
	exit $$status

# The check must fail on the slow functional view given as the fast one, also once its library is renamed to
# the fast one, and on a copy in which tdi's arcs sit on another pin and desc0_valid's constraints read 999 ps.
# It must also fail on the max view given as the min view, also once renamed to the min view, and on a min view
# whose early clock-to-output tables are lowered by 40 ps.
view-check-top-fails:
	@mkdir -p $(VIEW_CHECK_OUT)/fails/lowered
	@sed 's/^library (gimbal_frm_func_slow)/library (gimbal_frm_func_fast)/' $(VIEW_CHECK_VIEWS)/gimbal_frm_func_slow.lib \
		> $(VIEW_CHECK_OUT)/fails/gimbal_frm_func_fast.lib
	@for view in $(VIEW_CHECK_VIEWS)/gimbal_frm_func_slow.lib $(VIEW_CHECK_OUT)/fails/gimbal_frm_func_fast.lib; do \
		$(VIEW_CHECK) $$view --min-view $(VIEW_CHECK_VIEWS)/gimbal_frm_func_fast_min.lib --mode func --corner fast \
			--out $(VIEW_CHECK_OUT)/fails > $(VIEW_CHECK_OUT)/fails/corner.log 2>&1; \
		status=$$?; \
		cat $(VIEW_CHECK_OUT)/fails/corner.log; \
		if [ $$status -eq 0 ]; then echo "$$view passed as a fast view"; exit 1; fi; \
		grep -q "^VIEW CHECK FAIL: .*\(not a func view at the fast corner\|has nom_voltage [0-9.]*, the fast corner\)" \
			$(VIEW_CHECK_OUT)/fails/corner.log || exit 1; \
	done
	@sed -e 's/pin("tdi")/pin("tdi_moved")/' -e '/pin("desc0_valid")/,/^    }$$/ s/values("[-0-9.]*")/values("999.0")/' \
		$(VIEW_CHECK_VIEWS)/gimbal_frm_func_slow.lib > $(VIEW_CHECK_OUT)/fails/gimbal_frm_func_slow.lib
	@$(VIEW_CHECK) $(VIEW_CHECK_OUT)/fails/gimbal_frm_func_slow.lib --min-view $(VIEW_CHECK_VIEWS)/gimbal_frm_func_slow_min.lib \
		--mode func --corner slow --out $(VIEW_CHECK_OUT)/fails > $(VIEW_CHECK_OUT)/fails/edited.log 2>&1; \
	status=$$?; \
	grep "^VIEW CHECK FAIL" $(VIEW_CHECK_OUT)/fails/edited.log; \
	if [ $$status -eq 0 ]; then echo "the edited view passed"; exit 1; fi; \
	grep -q "^VIEW CHECK FAIL: desc0_valid setup (clk rise, rise): outside" $(VIEW_CHECK_OUT)/fails/edited.log && \
	grep -q "^VIEW CHECK FAIL: tdi setup (tck rise, rise): no arc in the view" $(VIEW_CHECK_OUT)/fails/edited.log
	@$(VIEW_CHECK) $(VIEW_CHECK_VIEWS)/gimbal_frm_func_slow.lib --min-view $(VIEW_CHECK_VIEWS)/gimbal_frm_func_slow.lib \
		--mode func --corner slow --out $(VIEW_CHECK_OUT)/fails > $(VIEW_CHECK_OUT)/fails/max_as_min.log 2>&1; \
	status=$$?; \
	cat $(VIEW_CHECK_OUT)/fails/max_as_min.log; \
	if [ $$status -eq 0 ]; then echo "the max view passed as the min view"; exit 1; fi; \
	grep -q "^VIEW CHECK FAIL: library gimbal_frm_func_slow in .* is not a func min view at the slow corner" \
		$(VIEW_CHECK_OUT)/fails/max_as_min.log
	@sed 's/^library (gimbal_frm_func_slow)/library (gimbal_frm_func_slow_min)/' $(VIEW_CHECK_VIEWS)/gimbal_frm_func_slow.lib \
		> $(VIEW_CHECK_OUT)/fails/gimbal_frm_func_slow_min.lib
	@$(VIEW_CHECK) $(VIEW_CHECK_VIEWS)/gimbal_frm_func_slow.lib --min-view $(VIEW_CHECK_OUT)/fails/gimbal_frm_func_slow_min.lib \
		--mode func --corner slow --out $(VIEW_CHECK_OUT)/fails > $(VIEW_CHECK_OUT)/fails/renamed_max.log 2>&1; \
	status=$$?; \
	grep "^VIEW CHECK FAIL" $(VIEW_CHECK_OUT)/fails/renamed_max.log; \
	if [ $$status -eq 0 ]; then echo "the renamed max view passed as the min view"; exit 1; fi; \
	grep -q "^VIEW CHECK FAIL: rec_valid early clock-to-output (clk rise, rise): outside -25 to +0 ps" \
		$(VIEW_CHECK_OUT)/fails/renamed_max.log
	@awk '/cell_(rise|fall)\(template_/ { table = 1 } \
		table && /values\("/ { \
			start = index($$0, "values(\"") + 8; stop = index($$0, "\");"); \
			count = split(substr($$0, start, stop - start), values, ","); text = ""; \
			for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] - 40); \
			$$0 = substr($$0, 1, start - 1) text substr($$0, stop); table = 0 } \
		{ print }' $(VIEW_CHECK_VIEWS)/gimbal_frm_func_slow_min.lib > $(VIEW_CHECK_OUT)/fails/lowered/gimbal_frm_func_slow_min.lib
	@$(VIEW_CHECK) $(VIEW_CHECK_VIEWS)/gimbal_frm_func_slow.lib \
		--min-view $(VIEW_CHECK_OUT)/fails/lowered/gimbal_frm_func_slow_min.lib --mode func --corner slow \
		--out $(VIEW_CHECK_OUT)/fails > $(VIEW_CHECK_OUT)/fails/lowered.log 2>&1; \
	status=$$?; \
	grep "^VIEW CHECK FAIL" $(VIEW_CHECK_OUT)/fails/lowered.log; \
	if [ $$status -eq 0 ]; then echo "the lowered min view passed"; exit 1; fi; \
	grep -q "^VIEW CHECK FAIL: tdo early clock-to-output (tck fall, rise): outside -25 to +0 ps" \
		$(VIEW_CHECK_OUT)/fails/lowered.log
	@echo "the slow view as the fast one, renamed or not, the edited view, the max view as the min view, renamed or" \
		"not, and the lowered min view were caught"

# Each mode is written at the slow corner from the final layout, so its reference registers are the routed ones.
handoff-top-sdc:
	$(call handoff_require,$(TOP_WRITER_INPUTS))
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_CORNER=slow HANDOFF_MACRO_LIBS="$(SLICE_VIEWS)/frm_slice_slow.lib $(TOP_MEMORY_LIBS)" \
			HANDOFF_SDC=$(CURDIR)/constraints/gimbal_frm_$$mode.sdc HANDOFF_OUT=$(HANDOFF)/gimbal_frm_$$mode.sdc \
			$(TOP_HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/gimbal_frm_$$mode.log $(HANDOFF_SCRIPTS)/sdc.tcl || exit 1; \
	done

handoff-top-pins:
	$(call handoff_require,$(TOP_HANDOFF_ODB))
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	HANDOFF_OUT=$(HANDOFF)/gimbal_frm_pins.txt $(TOP_HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/gimbal_frm_pins.log \
		$(HANDOFF_SCRIPTS)/pins.tcl
