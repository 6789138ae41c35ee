TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_DIR)/../..)
TOP_WORK ?= $(TOP_ROOT)/build/gimbal_frm_orfs
TOP_OUT := $(TOP_ROOT)/build/gimbal_frm
TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/asap7/gimbal_frm/$(TOP_VARIANT)
TOP_SLICE_VIEWS ?= $(TOP_ROOT)/build/frm_slice/views

# DFFHQx4 has no scan twin, so it joins the platform's list. It must be given on the command line,
# because the platform assigns the list after the design's configuration is read.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_DIR)/config.mk \
	WORK_HOME=$(TOP_WORK) \
	FLOW_VARIANT=$(TOP_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-place top-cts top-grt top-base top top-power-sources top-picture

# The slice is read as its abstract and its slow timing view, which the slice flow writes.
top-synth: $(TOP_SLICE_VIEWS)/frm_slice.lef $(TOP_SLICE_VIEWS)/frm_slice_slow.lib
	$(TOP_ORFS) synth
	mkdir -p $(TOP_OUT)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_OUT)/synth.v

top-place: top-synth
	$(TOP_ORFS) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_OUT)/placed.odb

top-cts: top-place
	$(TOP_ORFS) cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_OUT)/cts.odb

top-grt: top-cts
	$(TOP_ORFS) grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_OUT)/grt.odb

top-base: top-grt
	$(TOP_ORFS) finish

# ECO
# Repair on the routed top, written as a flow variant of its own as on the slice, so that the routed base stays
# as the flow left it. TOP_ECO=0 takes the base instead. A detailed route that stops on a pin without an access
# point lists the pin's net and is run again in a new session from the repaired, unrouted top, up to six times.
TOP_ECO ?= 1
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/gimbal_frm/$(TOP_VARIANT)_eco
# The ECO repairs slew with the slice's margin of 10%, over the Liberty limits that sign-off holds. A cell that
# its repair swaps to another Vt keeps its wires, and a touched net keeps its base guides where its pins allow.
TOP_ECO_SETTINGS = SLEW_MARGIN=10 ECO_KEEP_SWAPPED_WIRES=1 ECO_KEEP_BASE_GUIDES=1 \
	ECO_MARGINS_TCL=$(TOP_DIR)/slice_hold_margins.tcl
TOP_ECO_SCRIPTS = $(TOP_ROOT)/flow/scripts/eco.tcl $(TOP_ROOT)/flow/scripts/eco_route.tcl \
	$(TOP_ROOT)/constraints/gimbal_frm_eco.sdc $(TOP_ROOT)/constraints/gimbal_frm_flow.sdc \
	$(TOP_DIR)/slice_hold_margins.tcl

# One ECO round: $(1) its flow variant, $(2) the routed results it starts from, $(3) further settings.
define top_eco_round
	rm -rf $(TOP_WORK)/results/asap7/gimbal_frm/$(1)
	$(TOP_ORFS) FLOW_VARIANT=$(1) $(TOP_ECO_SETTINGS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco.tcl \
		RUN_LOG_NAME_STEM=6_eco ECO_SOURCE=$(2) ECO_ROUTE_LAYERS_TCL=$(TOP_DIR)/detail_layers.tcl $(3) \
	|| for attempt in 1 2 3 4 5 6; do \
		retry=$(TOP_WORK)/results/asap7/gimbal_frm/$(1)/6_eco_retry_nets.txt; \
		test -f $$retry || exit 1; \
		listed=$$(wc -l < $$retry); \
		$(TOP_ORFS) FLOW_VARIANT=$(1) $(TOP_ECO_SETTINGS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco_route.tcl \
			RUN_LOG_NAME_STEM=6_eco_route$$attempt ECO_ROUTE_LAYERS_TCL=$(TOP_DIR)/detail_layers.tcl && break; \
		test $$attempt -lt 6 -a $$(wc -l < $$retry) -gt $$listed || exit 1; \
	done
	$(TOP_ORFS) FLOW_VARIANT=$(1) $(TOP_ECO_SETTINGS) do-6_report do-gds
	cp $(TOP_WORK)/results/asap7/gimbal_frm/$(1)/6_1_fill.sdc $(TOP_WORK)/results/asap7/gimbal_frm/$(1)/6_final.sdc
endef

# The first round makes the level's own edits (scan chains, clock steps) ahead of its repair.
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_ECO_SCRIPTS) \
		$(TOP_DIR)/eco_edit.tcl $(TOP_DIR)/sync_stages.tcl $(TOP_DIR)/clock_chains.tcl $(TOP_DIR)/clock_repeaters.tcl \
		$(TOP_ROOT)/flow/scripts/port_registers.tcl
	$(call top_eco_round,$(TOP_VARIANT)_eco,$(TOP_RESULTS),ECO_SDC_FILE=$(TOP_ROOT)/constraints/gimbal_frm_eco.sdc \
		ECO_EDIT_TCL=$(TOP_DIR)/eco_edit.tcl)

# SECOND ECO ROUND
# The first round repairs on the base's parasitics, and the nets it routes again have none until it has
# routed them. On run T15 it left setup -2.0 ps at SS on 3 endpoints and 1 pin over the slew limit, with hold
# met at every corner. Since the global-route stage leaves hold to the rounds, the first round also repairs
# most of the top's hold, and its routing moves it: on run T32 its routed top missed hold at sign-off at FF by
# up to 14.0 ps (scan_en to the SE pins of u_link0 in capture; 25 endpoints there, 12 in shift and 10 in the
# functional modes) and setup at SS by 1.4 ps on one port path. The second round therefore repairs slew, setup and hold on the first round's
# routed, extracted top, with the flow's SDC and its 5 ps hold margin, without the level's own edits, which
# the first made, and takes the first round's chain order. On T32 it inserted 245 hold buffers and routed 508
# nets again; sign-off then read hold +4.7 ps and setup -3.6 ps on that one port path, which the third round
# repairs (record "T32: the ECO rounds and the top's hold"). Run T16, a second round with the ECO's larger hold
# margins, inserted 357 hold buffers, routed 729 nets again and read setup -15.7 ps on 16 endpoints.
TOP_ECO2_RESULTS = $(TOP_WORK)/results/asap7/gimbal_frm/$(TOP_VARIANT)_eco2

$(TOP_ECO2_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_SCRIPTS)
	$(call top_eco_round,$(TOP_VARIANT)_eco2,$(TOP_ECO_RESULTS),ECO_SDC_FILE=$(TOP_ROOT)/constraints/gimbal_frm_flow.sdc)
	cp $(TOP_ECO_RESULTS)/scan_chains.txt $(TOP_ECO2_RESULTS)/scan_chains.txt

# THIRD ECO ROUND
# The second round's repair times the nets it makes with wire load models, since they have no parasitics
# before they are routed. On run T17 it drove two nets of about 85 um (to u_link0.cfg_stage[2] and
# u_link3.mbist_fail[0]) from BUFx2 wire buffers, and these read 0.369 and 0.325 ns of slew at SS once
# routed, against 0.32; on run T32 its hold buffers left one port path 3.6 ps short of setup at SS. The third
# round mends slew and setup, and leaves hold alone, on the second round's extracted parasitics.
TOP_ECO3_RESULTS = $(TOP_WORK)/results/asap7/gimbal_frm/$(TOP_VARIANT)_eco3

$(TOP_ECO3_RESULTS)/6_final.gds: $(TOP_ECO2_RESULTS)/6_final.gds $(TOP_ECO_SCRIPTS)
	$(call top_eco_round,$(TOP_VARIANT)_eco3,$(TOP_ECO2_RESULTS),ECO_SDC_FILE=$(TOP_ROOT)/constraints/gimbal_frm_flow.sdc \
		ECO_REPAIR_HOLD=0)
	cp $(TOP_ECO2_RESULTS)/scan_chains.txt $(TOP_ECO3_RESULTS)/scan_chains.txt

# FOURTH ECO ROUND
# The repair times every net of a routed level by wire load models (EST-0027), so on run T18 the third round
# left u_link0.cfg_stage[2]/D at 0.369 ns and u_link3.mbist_fail[0]/D at 0.330 ns of slew at SS, each behind a
# BUFx2 on a long routed net. The fourth round sizes those drivers on the third round's extracted parasitics,
# puts a repeater at the middle of the routed path of each net whose slew no driver size mends
# (slew_drivers.tcl), and repairs nothing else. It holds the slices' pins to the slice boundary contract in
# the same way.
TOP_ECO4_RESULTS = $(TOP_WORK)/results/asap7/gimbal_frm/$(TOP_VARIANT)_eco4

$(TOP_ECO4_RESULTS)/6_final.gds: $(TOP_ECO3_RESULTS)/6_final.gds $(TOP_ECO_SCRIPTS) $(TOP_DIR)/slew_drivers.tcl \
		$(TOP_DIR)/clock_repeaters.tcl $(TOP_ROOT)/constraints/frm_slice_boundary.tcl
	$(call top_eco_round,$(TOP_VARIANT)_eco4,$(TOP_ECO3_RESULTS),ECO_SDC_FILE=$(TOP_ROOT)/constraints/gimbal_frm_flow.sdc \
		ECO_EDIT_TCL=$(TOP_DIR)/slew_drivers.tcl ECO_REPAIR_HOLD=0 ECO_REPAIR_SETUP=0)
	cp $(TOP_ECO3_RESULTS)/scan_chains.txt $(TOP_ECO4_RESULTS)/scan_chains.txt

# FIFTH ECO ROUND
# On run T19's routed top the hold buffers held 10.4% of the top's cell area against the 10% target, most of
# them with hold slack to spare on the extracted parasitics. The fifth round takes up to 900 of them out, none
# on a port's path (hold_recovery.tcl), and repairs nothing else.
TOP_ECO5_RESULTS = $(TOP_WORK)/results/asap7/gimbal_frm/$(TOP_VARIANT)_eco5

$(TOP_ECO5_RESULTS)/6_final.gds: $(TOP_ECO4_RESULTS)/6_final.gds $(TOP_ECO_SCRIPTS) $(TOP_DIR)/hold_recovery.tcl
	$(call top_eco_round,$(TOP_VARIANT)_eco5,$(TOP_ECO4_RESULTS),ECO_SDC_FILE=$(TOP_ROOT)/constraints/gimbal_frm_flow.sdc \
		ECO_EDIT_TCL=$(TOP_DIR)/hold_recovery.tcl ECO_HOLD_RECOVERY_COUNT=900 ECO_REPAIR_HOLD=0 ECO_REPAIR_SETUP=0)
	cp $(TOP_ECO4_RESULTS)/scan_chains.txt $(TOP_ECO5_RESULTS)/scan_chains.txt

# SIXTH ECO ROUND
# On run T23's top the slices' scan_en pins saw 44 to 171 ps of transition at SS, at the ends of the south
# band's buffer chain, where the slice's views assume the boundary contract's edge. The sixth round puts a
# buffer beside each slice's scan_en pin (slice_drivers.tcl), runs the fourth round's slew step again after
# the fifth round's changes, and repairs hold on the fifth round's extracted parasitics.
TOP_ECO6_RESULTS = $(TOP_WORK)/results/asap7/gimbal_frm/$(TOP_VARIANT)_eco6

$(TOP_ECO6_RESULTS)/6_final.gds: $(TOP_ECO5_RESULTS)/6_final.gds $(TOP_ECO_SCRIPTS) $(TOP_DIR)/slice_drivers.tcl \
		$(TOP_DIR)/slew_drivers.tcl $(TOP_DIR)/clock_repeaters.tcl $(TOP_ROOT)/constraints/frm_slice_boundary.tcl
	$(call top_eco_round,$(TOP_VARIANT)_eco6,$(TOP_ECO5_RESULTS),ECO_SDC_FILE=$(TOP_ROOT)/constraints/gimbal_frm_flow.sdc \
		ECO_EDIT_TCL=$(TOP_DIR)/slice_drivers.tcl ECO_REPAIR_SETUP=0)
	cp $(TOP_ECO5_RESULTS)/scan_chains.txt $(TOP_ECO6_RESULTS)/scan_chains.txt

# SEVENTH ECO ROUND
# Detailed routing moves wires that no edit touched, and a short hold path then changes by as much as its
# wire: on run T32 a round with the slew step and hold repair after the sixth left u_link1.slice_cfg_params[41]
# 1.5 ps short of hold at FF, where the sixth had left 8.6 ps, because the route of its start point's output
# came out 3.6 fF lighter. The seventh round repairs hold alone on the sixth round's extracted parasitics, so
# that the last route changes only the few nets that this repair touches.
TOP_ECO7_RESULTS = $(TOP_WORK)/results/asap7/gimbal_frm/$(TOP_VARIANT)_eco7

$(TOP_ECO7_RESULTS)/6_final.gds: $(TOP_ECO6_RESULTS)/6_final.gds $(TOP_ECO_SCRIPTS)
	$(call top_eco_round,$(TOP_VARIANT)_eco7,$(TOP_ECO6_RESULTS),ECO_SDC_FILE=$(TOP_ROOT)/constraints/gimbal_frm_flow.sdc \
		ECO_REPAIR_SETUP=0)
	cp $(TOP_ECO6_RESULTS)/scan_chains.txt $(TOP_ECO7_RESULTS)/scan_chains.txt

ifeq ($(TOP_ECO),1)
TOP_FINAL = $(TOP_ECO7_RESULTS)
else
TOP_FINAL = $(TOP_RESULTS)
endif

top: top-base
	$(if $(filter 1,$(TOP_ECO)),$(MAKE) --no-print-directory $(TOP_ECO7_RESULTS)/6_final.gds)
	mkdir -p $(TOP_OUT)
	cp $(TOP_FINAL)/6_final.odb $(TOP_OUT)/final.odb
	cp $(TOP_FINAL)/6_final.gds $(TOP_OUT)/final.gds

# Bump feed points for the sign-off power check, read from the M9 straps into the file that the top's
# sign-off configuration includes. The straps are laid with the floorplan's grid, and nothing later moves them.
top-power-sources: $(TOP_RESULTS)/2_floorplan.odb
	ODB=$(TOP_RESULTS)/2_floorplan.odb OUT=$(TOP_ROOT)/signoff/gimbal_frm_power_sources.toml TOP_FLOW_DIR=$(TOP_DIR) \
	  openroad -exit -no_init $(TOP_DIR)/power_sources.tcl

# A small picture of the routed top.
top-picture: $(TOP_OUT)/final.odb
	QT_QPA_PLATFORM=offscreen ODB=$(TOP_OUT)/final.odb PNG=$(TOP_OUT)/final_full.png \
	  openroad -gui -no_init $(TOP_DIR)/picture.tcl
	convert $(TOP_OUT)/final_full.png -resize 1200x -colors 64 $(TOP_OUT)/final.png
	rm $(TOP_OUT)/final_full.png

# Everything that reads the final top reads the repaired one.
ifeq ($(TOP_ECO),1)
scan-flush-final handoff-top handoff-top-abstract handoff-top-views handoff-top-sdc handoff-top-pins flat-timing \
	clock-levels: private TOP_RESULTS = $(TOP_ECO7_RESULTS)
endif
