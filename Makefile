ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD-flow-scripts flow folder)
endif
# Flow threads at both levels, pinned so that a build repeats exactly.
NUM_CORES = 14
BUILD = $(CURDIR)/build
# A kept build folder is judged by content: each committed file whose content the folder's record holds takes
# back the date recorded with it, so that a new checkout redoes only the stages whose inputs changed.
CONTENT_DATES := $(shell python3 $(CURDIR)/scripts/content_dates.py)

# FLOW
# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform sets
# DONT_USE_CELLS with '=', so the addition has to come from the command line.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SLICE_BUILD = $(BUILD)/frm_slice
SLICE_RESULTS = $(SLICE_BUILD)/orfs/results/asap7/frm_slice/base
# yosys-abc hangs when TMPDIR is a long path.
SLICE_FLOW = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(SLICE_BUILD) \
	-f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/frm_slice/config.mk \
	WORK_HOME=$(SLICE_BUILD)/orfs \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(ASAP7_DONT_USE)"

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice slice-views slice-image

# Any flow target by name, such as slice-flow-clean_place to restart a stage.
slice-flow-%:
	mkdir -p $(SLICE_BUILD)
	$(SLICE_FLOW) $*

slice-synth:
	mkdir -p $(SLICE_BUILD)
	$(SLICE_FLOW) synth
	ln -sf $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_BUILD)/synth.v

slice-floorplan: slice-synth
	$(SLICE_FLOW) floorplan
	ln -sf $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_BUILD)/floorplan.odb

slice-place: slice-floorplan
	$(SLICE_FLOW) place
	ln -sf $(SLICE_RESULTS)/3_place.odb $(SLICE_BUILD)/placed.odb
	cp $(SLICE_RESULTS)/scan_chains.txt $(SLICE_BUILD)/scan_chains.txt

slice-cts: slice-place
	$(SLICE_FLOW) cts

slice-grt: slice-cts
	$(SLICE_FLOW) grt

slice: slice-grt
	$(SLICE_FLOW) finish
	ln -sfr $(SLICE_RESULTS)/6_final.odb $(SLICE_BUILD)/final.odb
	ln -sfr $(SLICE_RESULTS)/6_final.gds $(SLICE_BUILD)/final.gds

include flow/gimbal_frm/top.mk
include scripts/checks.mk
include flow/handoff.mk
include flow/frm_slice/eco.mk
include flow/handoff/chains.mk
include formal/formal.mk

# MODEL
.PHONY: cases cases-check
cases:
	python3 -B model/frm_model.py tests/cases

# The committed vectors must be what the model writes today.
cases-check:
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	python3 -B model/frm_model.py $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases -x 'frm_slice_pins_swapped.def'

# SIGNOFF
SIGNOFF_EARLY = lock,design,bench,coverage,mutants

.PHONY: test early-slice slice-views-placed early-top ci
test:
	signoff run signoff/gimbal_frm.toml --only $(SIGNOFF_EARLY)
	signoff run signoff/frm_slice.toml --only $(SIGNOFF_EARLY)

early-slice: slice-place
	signoff run signoff/frm_slice.toml --early $(SLICE_BUILD)/placed.odb

# The top is synthesised on views of the placed slice, in a flow variant of its
# own, so that it is checked before the slice is routed.
SLICE_PLACED_VIEWS = $(SLICE_BUILD)/views_placed
SLICE_PLACED_OPENROAD = SLICE_ODB=$(SLICE_RESULTS)/3_place.odb \
	SLICE_SPEF= \
	SLICE_SDC_FILE=$(CURDIR)/constraints/frm_slice_flow.sdc \
	VIEW_DIR=$(SLICE_PLACED_VIEWS) \
	SLICE_LEF=$(SLICE_PLACED_VIEWS)/frm_slice.lef \
	openroad -no_init -exit -threads $(NUM_CORES)

slice-views-placed: slice-place
	mkdir -p $(SLICE_PLACED_VIEWS)
	VIEW_CORNER=slow $(SLICE_PLACED_OPENROAD) flow/frm_slice/views.tcl > $(SLICE_PLACED_VIEWS)/slow.log
	VIEW_CORNER=fast $(SLICE_PLACED_OPENROAD) flow/frm_slice/views.tcl > $(SLICE_PLACED_VIEWS)/fast.log
	$(SLICE_PLACED_OPENROAD) flow/frm_slice/abstract.tcl > $(SLICE_PLACED_VIEWS)/abstract.log

early-top: TOP_VARIANT = early
early-top: TOP_SLICE_VIEWS = $(SLICE_PLACED_VIEWS)
early-top: slice-views-placed
	$(TOP_ORFS) synth
	signoff run signoff/gimbal_frm.toml --early $(TOP_RESULTS)/1_2_yosys.v

# CI has no routed slice, so the scan path proof reads the stitched placement.
ci: SCAN_PATHS_ODB = build/frm_slice/placed.odb
ci: cases-check test early-slice floorplan-slice floorplan-fails scan-flush-slice scan-flush-fails scan-paths scan-paths-fails xcheck xcheck-fails power-peak-fails early-top

# VIEWS FOR THE TOP
# One openroad run per corner, because a run with several corners
# gives every Liberty view the slow clock to output.
SLICE_VIEWS = $(SLICE_BUILD)/views
SLICE_FINAL = $(if $(filter 1,$(SLICE_ECO)),$(SLICE_ECO_RESULTS),$(SLICE_RESULTS))
SLICE_VIEW_FILES = $(addprefix $(SLICE_VIEWS)/,frm_slice_slow.lib frm_slice_fast.lib frm_slice_typical.lib \
	frm_slice.lef frm_slice.gds)
SLICE_OPENROAD = SLICE_ODB=$(SLICE_FINAL)/6_final.odb \
	SLICE_SPEF=$(SLICE_FINAL)/6_final.spef \
	SLICE_SDC_FILE=$(CURDIR)/constraints/frm_slice_flow.sdc \
	VIEW_DIR=$(SLICE_VIEWS) \
	SLICE_LEF=$(SLICE_VIEWS)/frm_slice.lef \
	openroad -no_init -exit -threads $(NUM_CORES)

# The views are remade only when the final slice or their scripts change. The top's synthesis reads them, so
# views written again after the top was built would rebuild the whole top.
slice-views: slice $(SLICE_VIEW_FILES)

$(SLICE_VIEW_FILES) &: $(SLICE_FINAL)/6_final.odb $(SLICE_FINAL)/6_final.spef $(SLICE_FINAL)/6_final.gds \
		flow/frm_slice/views.tcl flow/frm_slice/abstract.tcl flow/frm_slice/unique_vias.py constraints/frm_slice_flow.sdc
	mkdir -p $(SLICE_VIEWS)
	VIEW_CORNER=slow $(SLICE_OPENROAD) flow/frm_slice/views.tcl > $(SLICE_VIEWS)/slow.log
	VIEW_CORNER=fast $(SLICE_OPENROAD) flow/frm_slice/views.tcl > $(SLICE_VIEWS)/fast.log
	VIEW_CORNER=typical $(SLICE_OPENROAD) flow/frm_slice/views.tcl > $(SLICE_VIEWS)/typical.log
	$(SLICE_OPENROAD) flow/frm_slice/abstract.tcl > $(SLICE_VIEWS)/abstract.log
	SLICE_GDS_IN=$(SLICE_FINAL)/6_final.gds SLICE_GDS_OUT=$(SLICE_VIEWS)/frm_slice.gds \
	  $(PYTHON_EXE) flow/frm_slice/unique_vias.py

slice-image: slice
	SLICE_GDS=$(SLICE_BUILD)/final.gds \
	SLICE_PNG=$(SLICE_BUILD)/final.png \
	$(PYTHON_EXE) flow/frm_slice/image.py

# HAND-OFF AND FULL SIGN-OFF
# flow/handoff.mk collects the results; these lines make it build them first.
handoff-slice: slice-views
handoff-top handoff-top-abstract handoff-top-views handoff-top-sdc handoff-top-pins: top

.PHONY: signoff signoff-checks signoff-slice signoff-top scan-flush-final
signoff: slice-views top
	$(MAKE) -k signoff-checks

signoff-checks: signoff-slice signoff-top scan-flush-final floorplan-slice floorplan-top floorplan-top-fails floorplan-tree-fails scan-paths scan-paths-top xcheck flat-timing clock-levels macro-power power-peak \
	slice-boundary slice-boundary-fails power-sources-check power-sources-fails

signoff-slice:
	signoff run signoff/frm_slice.toml

signoff-top:
	signoff run signoff/gimbal_frm.toml

scan-flush-final:
	$(MAKE) scan-flush-slice SLICE_STITCHED=$(SLICE_RESULTS)/6_final.odb
	$(MAKE) scan-flush-top TOP_STITCHED=$(TOP_RESULTS)/6_final.odb TOP_CHAIN_ORDER=$(TOP_RESULTS)/scan_chains.txt \
		SLICE_STITCHED=$(SLICE_RESULTS)/6_final.odb
