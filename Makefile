# ==============================================================================
# Makefile                                   Build targets by level and stage
# ==============================================================================

REV     ?= a0
# The slice's stages run on eight threads: the slice is built before the
# top's tree, which waits for its routed views, so nothing of the top's
# heavier stages runs beside it (its placement, on four, can). A thread count
# changes the result, so it is fixed; the top's stages set their own.
THREADS ?= 8

export THREADS

STAGE    := flow/stage.sh
OPENROAD := flow/openroad.sh
KIT_TCL  := flow/common/asap7.tcl

.PHONY: slice-synth slice-floorplan slice-scan slice-pdn slice-pins \
        slice-gplace slice-stitch slice-resize slice-dplace slice-place \
        slice-report slice-check slice-cts slice-grt slice-route \
        slice-route-spef slice-eco slice-eco-spef slice-hold-guard slice-hold slice-final slice-gds slice-abstract ci-flow test-ci-check test-flow-check

# ==============================================================================
# Slice (cls_slice)
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SLICE_RTL_DIR  ?= rtl
SLICE_TOP_ONLY ?= spurix_cls.sv cls_reset_pipe.sv cls_key_port.sv cls_crossbar.sv \
                  cls_update_front.sv cls_result_return.sv
SLICE_RTL      := $(filter-out $(addprefix $(SLICE_RTL_DIR)/,$(SLICE_TOP_ONLY)), \
                    $(sort $(wildcard $(SLICE_RTL_DIR)/*.sv)))
SLICE_CONFIG   := flow/cls_slice/config.mk
SLICE_SDC      := constraints/cls_slice_func.sdc
SLICE_NETLIST  := build/cls_slice/synth.v

# Yosys maps flops to DFFHQx4, which has no scan twin, and the platform resets
# DONT_USE_CELLS, so the list goes on make's command line. SDFH stays usable.
# The SDC is no input here: ABC takes the period from the config.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

slice-synth:
	$(STAGE) build/cls_slice/synth.stamp $(SLICE_NETLIST) \
	    $(SLICE_RTL) $(SLICE_CONFIG) flow/common/synth.sh -- \
	    flow/common/synth.sh cls_slice $(SLICE_CONFIG) $(SLICE_NETLIST) \
	        RTL_DIR=$(abspath $(SLICE_RTL_DIR)) \
	        TOP_ONLY_RTL="$(SLICE_TOP_ONLY)" DONT_USE_CELLS="$(SLICE_DONT_USE)"

# ------------------------------------------------------------------------------
# Floorplan, scan swap, power grid and pins
# ------------------------------------------------------------------------------
# Each stage reads the previous stage's database and writes its own, and
# reruns only when the content of an input or its command line changes.
SLICE_BUILD := build/cls_slice-$(REV)
SLICE_LOGS  := $(SLICE_BUILD)/logs

# B0's plan is A0's less the north strip, with the pockets under the buckets
# capped (floorplan_b0.tcl).
SLICE_FLOORPLAN := flow/cls_slice/floorplan.tcl $(if $(filter b0,$(REV)),flow/cls_slice/floorplan_b0.tcl)

slice-floorplan: slice-synth
	$(STAGE) $(SLICE_BUILD)/floorplan.stamp $(SLICE_BUILD)/floorplan.odb \
	    $(SLICE_NETLIST) $(SLICE_FLOORPLAN) $(KIT_TCL) -- \
	    env REV=$(REV) INPUT=$(SLICE_NETLIST) OUTPUT=$(SLICE_BUILD)/floorplan.odb \
	    $(OPENROAD) $(SLICE_LOGS)/floorplan.log $(lastword $(SLICE_FLOORPLAN))

slice-scan: slice-floorplan
	$(STAGE) $(SLICE_BUILD)/scan.stamp $(SLICE_BUILD)/scan.odb \
	    $(SLICE_BUILD)/floorplan.odb flow/common/scan_swap.tcl -- \
	    env INPUT=$(SLICE_BUILD)/floorplan.odb OUTPUT=$(SLICE_BUILD)/scan.odb \
	    $(OPENROAD) $(SLICE_LOGS)/scan.log flow/common/scan_swap.tcl

slice-pdn: slice-scan
	$(STAGE) $(SLICE_BUILD)/pdn.stamp $(SLICE_BUILD)/pdn.odb \
	    $(SLICE_BUILD)/scan.odb flow/cls_slice/pdn.tcl -- \
	    env INPUT=$(SLICE_BUILD)/scan.odb OUTPUT=$(SLICE_BUILD)/pdn.odb \
	    $(OPENROAD) $(SLICE_LOGS)/pdn.log flow/cls_slice/pdn.tcl

slice-pins: slice-pdn
	$(STAGE) $(SLICE_BUILD)/pins.stamp $(SLICE_BUILD)/pins.odb \
	    $(SLICE_BUILD)/pdn.odb flow/cls_slice/pins.tcl -- \
	    env INPUT=$(SLICE_BUILD)/pdn.odb OUTPUT=$(SLICE_BUILD)/pins.odb \
	        PIN_DIR=$(SLICE_BUILD)/pin_order \
	    $(OPENROAD) $(SLICE_LOGS)/pins.log flow/cls_slice/pins.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
SLICE_LOAD := flow/cls_slice/load.tcl $(KIT_TCL) $(SLICE_SDC)

slice-gplace: slice-pins
	$(STAGE) $(SLICE_BUILD)/gplace.stamp $(SLICE_BUILD)/gplace.odb \
	    $(SLICE_BUILD)/pins.odb flow/cls_slice/global_place.tcl $(SLICE_LOAD) -- \
	    env INPUT=$(SLICE_BUILD)/pins.odb OUTPUT=$(SLICE_BUILD)/gplace.odb \
	    $(OPENROAD) $(SLICE_LOGS)/gplace.log flow/cls_slice/global_place.tcl

slice-stitch: slice-gplace
	$(STAGE) $(SLICE_BUILD)/stitch.stamp $(SLICE_BUILD)/stitch.odb \
	    $(SLICE_BUILD)/gplace.odb flow/common/scan_stitch.tcl $(SLICE_LOAD) -- \
	    env INPUT=$(SLICE_BUILD)/gplace.odb OUTPUT=$(SLICE_BUILD)/stitch.odb \
	        LOAD=flow/cls_slice/load.tcl SCAN_ORDER=serpentine \
	        CHAIN_REPORT=$(SLICE_BUILD)/scan_chains.txt \
	    $(OPENROAD) $(SLICE_LOGS)/stitch.log flow/common/scan_stitch.tcl

slice-resize: slice-stitch
	$(STAGE) $(SLICE_BUILD)/resize.stamp $(SLICE_BUILD)/resize.odb \
	    $(SLICE_BUILD)/stitch.odb flow/cls_slice/resize.tcl $(SLICE_LOAD) -- \
	    env INPUT=$(SLICE_BUILD)/stitch.odb OUTPUT=$(SLICE_BUILD)/resize.odb \
	    $(OPENROAD) $(SLICE_LOGS)/resize.log flow/cls_slice/resize.tcl

slice-dplace: slice-resize
	$(STAGE) $(SLICE_BUILD)/dplace.stamp $(SLICE_BUILD)/dplace.odb \
	    $(SLICE_BUILD)/resize.odb flow/cls_slice/detail_place.tcl $(SLICE_LOAD) -- \
	    env INPUT=$(SLICE_BUILD)/resize.odb OUTPUT=$(SLICE_BUILD)/dplace.odb \
	    $(OPENROAD) $(SLICE_LOGS)/dplace.log flow/cls_slice/detail_place.tcl

slice-place: slice-dplace slice-report slice-check

# ------------------------------------------------------------------------------
# Placement reports and checks
# ------------------------------------------------------------------------------
# Congestion is counted by band (name and upper edge in um), and each SRAM
# draws 1.2 mW in the drop analysis.
SLICE_BANDS := spine 7.0 field 102.0 gap 103.5 mapper 187.5 margin 190.0 strip 200.0

slice-report: slice-dplace
	$(STAGE) $(SLICE_BUILD)/report.stamp $(SLICE_BUILD)/reports/layout.png \
	    $(SLICE_BUILD)/dplace.odb flow/common/report.tcl flow/common/layout_image.py \
	    $(SLICE_LOAD) -- \
	    env INPUT=$(SLICE_BUILD)/dplace.odb REPORT_DIR=$(SLICE_BUILD)/reports \
	        LOAD=flow/cls_slice/load.tcl BANDS="$(SLICE_BANDS)" IMAGE_WIDTH=360 \
	        MACRO_POWER=1.2e-3 \
	    $(OPENROAD) $(SLICE_LOGS)/report.log flow/common/report.tcl

slice-check: slice-dplace
	env ODB=$(SLICE_BUILD)/dplace.odb REV=$(REV) \
	    $(OPENROAD) $(SLICE_LOGS)/check_floorplan.log tests/flow/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Clock trees, routing and GDS
# ------------------------------------------------------------------------------
SLICE_ROUTED := env CLOCK_TREE_BUILT=1

slice-cts: slice-dplace
	$(STAGE) $(SLICE_BUILD)/cts.stamp $(SLICE_BUILD)/cts.odb \
	    $(SLICE_BUILD)/dplace.odb flow/cls_slice/cts.tcl $(SLICE_LOAD) -- \
	    env INPUT=$(SLICE_BUILD)/dplace.odb OUTPUT=$(SLICE_BUILD)/cts.odb \
	    $(OPENROAD) $(SLICE_LOGS)/cts.log flow/cls_slice/cts.tcl

slice-grt: slice-cts
	$(STAGE) $(SLICE_BUILD)/grt.stamp $(SLICE_BUILD)/grt.odb \
	    $(SLICE_BUILD)/cts.odb flow/common/global_route.tcl flow/common/global_route_start.tcl $(SLICE_LOAD) -- \
	    $(SLICE_ROUTED) INPUT=$(SLICE_BUILD)/cts.odb OUTPUT=$(SLICE_BUILD)/grt.odb \
	        LOAD=flow/cls_slice/load.tcl SDC=$(SLICE_SDC) TOP_LAYER=M6 \
	    $(OPENROAD) $(SLICE_LOGS)/grt.log flow/common/global_route.tcl

slice-route: slice-grt
	$(STAGE) $(SLICE_BUILD)/route.stamp $(SLICE_BUILD)/route.odb \
	    $(SLICE_BUILD)/grt.odb flow/common/detail_route.tcl $(SLICE_LOAD) -- \
	    $(SLICE_ROUTED) INPUT=$(SLICE_BUILD)/grt.odb OUTPUT=$(SLICE_BUILD)/route.odb \
	        LOAD=flow/cls_slice/load.tcl \
	    $(OPENROAD) $(SLICE_LOGS)/route.log flow/common/detail_route.tcl

# The routed slice's parasitics, extracted in a session of their own.
slice-route-spef: slice-route
	$(STAGE) $(SLICE_BUILD)/route_spef.stamp $(SLICE_BUILD)/route.spef \
	    $(SLICE_BUILD)/route.odb flow/common/extract.tcl flow/common/parasitics.tcl $(KIT_TCL) -- \
	    env INPUT=$(SLICE_BUILD)/route.odb OUTPUT=$(SLICE_BUILD)/route.spef \
	    $(OPENROAD) $(SLICE_LOGS)/route_spef.log flow/common/extract.tcl

# The last violations are repaired on the routed database, and only the nets
# that the repair touched are routed again. The margins allow for the hold
# that a slice loses in flat timing and for the timer's spread against
# sign-off's. Its first run also buffered the long clock wires to the SRAMs,
# which took 95 ps out of the slice's clock latency after the timing repair
# had been judged on the old tree, and sign-off then found setup at -31.9 ps
# (see runs/slice_eco.rst). Clock wires are now left alone (ECO_CLOCK_WIRE=0),
# since the tree stage gives each SRAM a clock buffer of its own.
SLICE_ECO_ENV := ECO_CLOCK_WIRE=0 ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=12 ROUTE_END_ITER=12

slice-eco: slice-route-spef
	$(STAGE) $(SLICE_BUILD)/eco.stamp $(SLICE_BUILD)/eco.odb \
	    $(SLICE_BUILD)/route.odb $(SLICE_BUILD)/route.spef flow/common/eco.tcl \
	    flow/common/eco_reroute.tcl flow/common/parasitics.tcl $(SLICE_LOAD) -- \
	    $(SLICE_ROUTED) INPUT=$(SLICE_BUILD)/route.odb SPEF=$(SLICE_BUILD)/route.spef \
	        OUTPUT=$(SLICE_BUILD)/eco.odb LOAD=flow/cls_slice/load.tcl SDC=$(SLICE_SDC) $(SLICE_ECO_ENV) \
	    flow/eco.sh $(SLICE_LOGS)/eco.log flow/common/eco.tcl

# The repaired slice's parasitics, and a last hold repair timed at FF alone
# (flow/common/hold_eco.tcl): with both corners loaded, the ports' budgets
# count from another register than sign-off's FF run takes, and the repair
# stage read +9.2 ps of hold where sign-off read -4.4 ps. The 4 ps margin
# covers the spread between this session's choice and sign-off's.
slice-eco-spef: slice-eco
	$(STAGE) $(SLICE_BUILD)/eco_spef.stamp $(SLICE_BUILD)/eco.spef \
	    $(SLICE_BUILD)/eco.odb flow/common/extract.tcl flow/common/parasitics.tcl $(KIT_TCL) -- \
	    env INPUT=$(SLICE_BUILD)/eco.odb OUTPUT=$(SLICE_BUILD)/eco.spef \
	    $(OPENROAD) $(SLICE_LOGS)/eco_spef.log flow/common/extract.tcl

# The hold stage cannot time SS, so a session of the SS views alone first
# lists the endpoints with under 35 ps of setup slack there (a BUFx2 costs
# about 30 ps at SS), which the hold stage leaves without margin.
slice-hold-guard: slice-eco-spef
	$(STAGE) $(SLICE_BUILD)/hold_guard.stamp $(SLICE_BUILD)/hold_guard.txt \
	    $(SLICE_BUILD)/eco.odb $(SLICE_BUILD)/eco.spef flow/common/setup_guard.tcl \
	    flow/cls_slice/load_corner.tcl flow/common/parasitics.tcl $(KIT_TCL) $(SLICE_SDC) -- \
	    env INPUT=$(SLICE_BUILD)/eco.odb SPEF=$(SLICE_BUILD)/eco.spef OUTPUT=$(SLICE_BUILD)/hold_guard.txt \
	        LOAD=flow/cls_slice/load_corner.tcl CORNER=ss SDC=$(SLICE_SDC) GUARD_PS=35 \
	    $(OPENROAD) $(SLICE_LOGS)/hold_guard.log flow/common/setup_guard.tcl

slice-hold: slice-hold-guard
	$(STAGE) $(SLICE_BUILD)/hold.stamp $(SLICE_BUILD)/hold.odb \
	    $(SLICE_BUILD)/eco.odb $(SLICE_BUILD)/eco.spef $(SLICE_BUILD)/hold_guard.txt \
	    flow/common/hold_eco.tcl flow/cls_slice/load_corner.tcl flow/common/eco_reroute.tcl \
	    flow/common/parasitics.tcl $(KIT_TCL) $(SLICE_SDC) -- \
	    env INPUT=$(SLICE_BUILD)/eco.odb SPEF=$(SLICE_BUILD)/eco.spef OUTPUT=$(SLICE_BUILD)/hold.odb \
	        LOAD=flow/cls_slice/load_corner.tcl CORNER=ff SDC=$(SLICE_SDC) \
	        HOLD_GUARD=$(SLICE_BUILD)/hold_guard.txt ECO_HOLD_MARGIN=4 ROUTE_END_ITER=12 \
	    flow/eco.sh $(SLICE_LOGS)/hold.log flow/common/hold_eco.tcl

slice-final: slice-hold
	$(STAGE) $(SLICE_BUILD)/final.stamp $(SLICE_BUILD)/final.odb \
	    $(SLICE_BUILD)/hold.odb flow/common/finish.tcl $(SLICE_LOAD) -- \
	    $(SLICE_ROUTED) INPUT=$(SLICE_BUILD)/hold.odb OUTPUT=$(SLICE_BUILD)/final.odb \
	        LOAD=flow/cls_slice/load.tcl \
	    $(OPENROAD) $(SLICE_LOGS)/final.log flow/common/finish.tcl

slice-gds: slice-final
	$(STAGE) $(SLICE_BUILD)/gds.stamp $(SLICE_BUILD)/final.gds \
	    $(SLICE_BUILD)/final.def flow/common/stream.sh -- \
	    flow/common/stream.sh cls_slice $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.gds

# The routed slice's picture in runs/ is drawn from its GDS, M3 to M7.
slice-picture: slice-gds
	$(PYTHON_EXE) flow/common/layout_gds.py $(SLICE_BUILD)/final.gds \
	    runs/cls_slice-$(REV)-routed.png 360

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The top reads the slice as a LEF and one Liberty view a corner: SS for
# setup, FF for hold and TT for power. Each view is written in a session of
# its own. They come from the final database, extracted, with the tree built.
# Views of an earlier stage (SLICE_ABSTRACT_FROM) go into a folder of that
# name and have ideal clocks. The top is placed with the placed slice's views,
# because its own clocks are ideal until its tree is built.
SLICE_ABSTRACT_FROM ?= final
SLICE_ABSTRACT_ODB  := $(SLICE_BUILD)/$(SLICE_ABSTRACT_FROM).odb
SLICE_VIEWS         := $(SLICE_BUILD)$(if $(filter final,$(SLICE_ABSTRACT_FROM)),,/$(SLICE_ABSTRACT_FROM))
SLICE_VIEW_ENV      := $(if $(filter cts grt route final,$(SLICE_ABSTRACT_FROM)),CLOCK_TREE_BUILT=1) \
                       $(if $(filter route final,$(SLICE_ABSTRACT_FROM)),ROUTED=1)

slice-abstract: slice-$(SLICE_ABSTRACT_FROM)
	$(STAGE) $(SLICE_VIEWS)/abstract.stamp $(SLICE_VIEWS)/cls_slice.lef \
	    $(SLICE_ABSTRACT_ODB) flow/cls_slice/abstract.tcl -- \
	    env INPUT=$(SLICE_ABSTRACT_ODB) OUTPUT=$(SLICE_VIEWS)/cls_slice.lef \
	    $(OPENROAD) $(SLICE_LOGS)/abstract.log flow/cls_slice/abstract.tcl
	for corner in ss ff tt; do \
	    $(STAGE) $(SLICE_VIEWS)/timing_model_$$corner.stamp $(SLICE_VIEWS)/cls_slice_$$corner.lib \
	        $(SLICE_ABSTRACT_ODB) flow/cls_slice/timing_model.tcl $(KIT_TCL) flow/common/parasitics.tcl $(SLICE_SDC) -- \
	        env INPUT=$(SLICE_ABSTRACT_ODB) CORNER=$$corner OUTPUT=$(SLICE_VIEWS)/cls_slice_$$corner.lib \
	            $(SLICE_VIEW_ENV) \
	        $(OPENROAD) $(SLICE_LOGS)/timing_model_$$corner.log flow/cls_slice/timing_model.tcl \
	        || exit 1; \
	done

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# The slice through global placement and scan stitching, held to its
# constraints, macros, supplies and floorplan.
ci-flow: slice-stitch
	env ODB=$(SLICE_BUILD)/stitch.odb SDC=$(SLICE_SDC) FORM=flow REPORT_DIR=$(SLICE_BUILD)/ci \
	    $(OPENROAD) $(SLICE_LOGS)/check_ci.log tests/flow/check_ci.tcl
	for sdc in constraints/cls_slice_func.sdc constraints/cls_slice_shift.sdc; do \
	    env ODB=$(SLICE_BUILD)/stitch.odb SDC=$$sdc FORM=signoff REPORT_DIR=$(SLICE_BUILD)/ci \
	        $(OPENROAD) $(SLICE_LOGS)/check_ci_$$(basename $$sdc .sdc).log tests/flow/check_ci.tcl \
	        || exit 1; \
	done
	env ODB=$(SLICE_BUILD)/stitch.odb REV=$(REV) \
	    $(OPENROAD) $(SLICE_LOGS)/check_floorplan_ci.log tests/flow/check_floorplan.tcl

# The CI check must fail on an SDC that leaves outputs free and names a missing
# port, and on a copy of the slice with overlapping macros and a loose supply.
test-ci-check: slice-stitch
	mkdir -p $(SLICE_BUILD)/cases
	! env ODB=$(SLICE_BUILD)/stitch.odb SDC=tests/cases/cls_slice_unconstrained.sdc \
	    FORM=flow REPORT_DIR=$(SLICE_BUILD)/cases/bad_sdc \
	    $(OPENROAD) $(SLICE_LOGS)/check_ci_bad_sdc.log tests/flow/check_ci.tcl
	env INPUT=$(SLICE_BUILD)/stitch.odb OUTPUT=$(SLICE_BUILD)/cases/ci_faults.odb \
	    $(OPENROAD) $(SLICE_LOGS)/ci_faults.log tests/cases/ci_faults.tcl
	! env ODB=$(SLICE_BUILD)/cases/ci_faults.odb SDC=$(SLICE_SDC) FORM=flow \
	    REPORT_DIR=$(SLICE_BUILD)/cases/ci_faults \
	    $(OPENROAD) $(SLICE_LOGS)/check_ci_faults.log tests/flow/check_ci.tcl

# The floorplan check must pass on the placed slice and fail on a copy with a
# mapper macro turned to face the die edge.
test-flow-check: slice-dplace
	env ODB=$(SLICE_BUILD)/dplace.odb REV=$(REV) \
	    $(OPENROAD) $(SLICE_LOGS)/check_floorplan.log tests/flow/check_floorplan.tcl
	mkdir -p $(SLICE_BUILD)/cases
	env INPUT=$(SLICE_BUILD)/dplace.odb OUTPUT=$(SLICE_BUILD)/cases/flipped_macro.odb \
	    $(OPENROAD) $(SLICE_LOGS)/flipped_macro.log tests/cases/flipped_macro.tcl
	! env ODB=$(SLICE_BUILD)/cases/flipped_macro.odb REV=$(REV) \
	    $(OPENROAD) $(SLICE_LOGS)/check_flipped.log tests/flow/check_floorplan.tcl

# ==============================================================================
# Top (spurix_cls)
# ==============================================================================

.PHONY: top-synth top-synth-timing top-floorplan top-scan top-pdn top-gplace top-stitch \
        top-resize top-dplace top-report top-place top-cts top-trim top-grt top-route \
        top-route-spef top-route-trim top-eco top-eco-spef top-setup top-drc-fix top-drc-fix-spef top-skew \
        top-skew-spef top-skew-setup top-skew-setup-spef top-hold-guard top-hold top-hold-spef top-hold-setup top-hold-drc-fix top-hold-drc-fix-spef top-vt top-final top-gds top-picture top-power-sources

# Stages run on four threads and the detailed routes and repair on eight. A
# thread count changes the result, so each is fixed.
TOP_THREADS       ?= 4
TOP_ROUTE_THREADS ?= 8
TOP_RUN           := env THREADS=$(TOP_THREADS) $(OPENROAD)

# ------------------------------------------------------------------------------
# Slice views
# ------------------------------------------------------------------------------
# The top reads the hardened slice as its abstract. Up to detailed placement
# its clocks are ideal, and so are those of the views that it places with,
# which come from the placed slice. The tree, routing and everything after
# them take the final slice's views. A tree balanced to the globally routed
# slice's views (TOP_TREE_FROM=grt, 337.4 ps mean arrival at SS) clocked the
# top's registers about 55 ps late against the final slice (280.1 ps), which
# sign-off then read as setup and hold misses across the spine. The routed
# slice's views (TOP_TREE_FROM=route) carry the final tree: the slice's
# repair stage leaves its clock wires and buffers alone, so the top's tree
# can be built while that stage runs. Synthesis always takes the A0 views, so
# both revisions share one netlist.
TOP_PLACE_FROM   ?= dplace
TOP_PLACE_DIR    ?= build/cls_slice-$(REV)/$(TOP_PLACE_FROM)
TOP_SLICE_DIR    ?= build/cls_slice-$(REV)
TOP_SYNTH_SLICE  ?= build/cls_slice-a0/$(TOP_PLACE_FROM)

TOP_PLACE_VIEWS  := $(TOP_PLACE_DIR)/cls_slice.lef $(TOP_PLACE_DIR)/cls_slice_ss.lib \
                    $(TOP_PLACE_DIR)/cls_slice_ff.lib
TOP_PLACE_ENV    := SLICE_LEF=$(TOP_PLACE_DIR)/cls_slice.lef \
                    SLICE_LIB_SS=$(TOP_PLACE_DIR)/cls_slice_ss.lib \
                    SLICE_LIB_FF=$(TOP_PLACE_DIR)/cls_slice_ff.lib
TOP_TREE_FROM    ?= route
TOP_TREE_DIR     ?= build/cls_slice-$(REV)$(if $(filter final,$(TOP_TREE_FROM)),,/$(TOP_TREE_FROM))
TOP_TREE_VIEWS   := $(TOP_TREE_DIR)/cls_slice.lef $(TOP_TREE_DIR)/cls_slice_ss.lib \
                    $(TOP_TREE_DIR)/cls_slice_ff.lib
TOP_TREE_ENV     := SLICE_LEF=$(TOP_TREE_DIR)/cls_slice.lef \
                    SLICE_LIB_SS=$(TOP_TREE_DIR)/cls_slice_ss.lib \
                    SLICE_LIB_FF=$(TOP_TREE_DIR)/cls_slice_ff.lib
TOP_SLICE_LEF    ?= $(TOP_SLICE_DIR)/cls_slice.lef
TOP_SLICE_VIEWS  := $(TOP_SLICE_LEF) $(TOP_SLICE_DIR)/cls_slice_ss.lib \
                    $(TOP_SLICE_DIR)/cls_slice_ff.lib
TOP_SLICE_ENV    := SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SS=$(TOP_SLICE_DIR)/cls_slice_ss.lib \
                    SLICE_LIB_FF=$(TOP_SLICE_DIR)/cls_slice_ff.lib

# With the default folders, the slice's views are brought up to date before
# the top's stages read them.
TOP_OWN_VIEWS    := $(filter build/cls_slice-$(REV),$(TOP_SLICE_DIR))

.PHONY: top-synth-views top-place-views top-tree-views top-final-views
top-synth-views:
	$(if $(TOP_OWN_VIEWS),$(MAKE) --no-print-directory slice-abstract REV=a0 \
	    SLICE_ABSTRACT_FROM=$(TOP_PLACE_FROM))
top-place-views:
	$(if $(TOP_OWN_VIEWS),$(MAKE) --no-print-directory slice-abstract \
	    SLICE_ABSTRACT_FROM=$(TOP_PLACE_FROM))
top-tree-views:
	$(if $(TOP_OWN_VIEWS),$(MAKE) --no-print-directory slice-abstract \
	    SLICE_ABSTRACT_FROM=$(TOP_TREE_FROM))
top-final-views:
	$(if $(TOP_OWN_VIEWS),$(MAKE) --no-print-directory slice-abstract)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
TOP_CONFIG  := flow/spurix_cls/config.mk
TOP_SDC     := constraints/spurix_cls_func.sdc
TOP_NETLIST := build/spurix_cls/synth.v
TOP_RTL     := $(sort $(wildcard rtl/*.sv))

# ABC leaves SLVT out here: mapped freely it chose SLVT for 38% of the top's
# cells, against a limit of 25%, for no gain in area or placed slack. Timing
# repair can still use it.
TOP_DONT_USE := $(SLICE_DONT_USE) *_ASAP7_75t_SL

# The slice is a black box to synthesis, which reads its views only for the
# pins, so a new timing view of the slice does not resynthesize the top.
top-synth: top-synth-views
	$(STAGE) build/spurix_cls/synth.stamp $(TOP_NETLIST) \
	    $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) flow/common/synth.sh -- \
	    flow/common/synth.sh spurix_cls $(TOP_CONFIG) $(TOP_NETLIST) \
	        RTL_DIR=$(abspath rtl) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	        SLICE_LEF=$(abspath $(TOP_SYNTH_SLICE)/cls_slice.lef) \
	        SLICE_LIB_SS=$(abspath $(TOP_SYNTH_SLICE)/cls_slice_ss.lib)

# The synthesized top at SS with ideal clocks and no wire: each clock gate's
# enable against its setup, and the grant and rs_valid that a gate on the
# crossbar or receive registers would take.
top-synth-timing: top-synth
	mkdir -p build/spurix_cls/logs build/spurix_cls/reports
	env NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) SLICE_LIB_SS=$(TOP_SYNTH_SLICE)/cls_slice_ss.lib \
	    REPORT=build/spurix_cls/reports/synth_timing.rpt \
	    sta -no_init -exit flow/spurix_cls/synth_timing.tcl > build/spurix_cls/logs/synth_timing.log 2>&1
	grep -E '^(clock gates|worst slack)' build/spurix_cls/logs/synth_timing.log

# ------------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ------------------------------------------------------------------------------
TOP_BUILD := build/spurix_cls-$(REV)
TOP_LOGS  := $(TOP_BUILD)/logs

top-floorplan: top-synth top-place-views
	$(STAGE) $(TOP_BUILD)/floorplan.stamp $(TOP_BUILD)/floorplan.odb \
	    $(TOP_NETLIST) $(TOP_PLACE_VIEWS) flow/spurix_cls/floorplan.tcl $(KIT_TCL) -- \
	    env REV=$(REV) INPUT=$(TOP_NETLIST) OUTPUT=$(TOP_BUILD)/floorplan.odb $(TOP_PLACE_ENV) \
	    $(TOP_RUN) $(TOP_LOGS)/floorplan.log flow/spurix_cls/floorplan.tcl

top-scan: top-floorplan
	$(STAGE) $(TOP_BUILD)/scan.stamp $(TOP_BUILD)/scan.odb \
	    $(TOP_BUILD)/floorplan.odb flow/common/scan_swap.tcl -- \
	    env INPUT=$(TOP_BUILD)/floorplan.odb OUTPUT=$(TOP_BUILD)/scan.odb \
	    $(TOP_RUN) $(TOP_LOGS)/scan.log flow/common/scan_swap.tcl

top-pdn: top-scan
	$(STAGE) $(TOP_BUILD)/pdn.stamp $(TOP_BUILD)/pdn.odb \
	    $(TOP_BUILD)/scan.odb flow/spurix_cls/pdn.tcl -- \
	    env INPUT=$(TOP_BUILD)/scan.odb OUTPUT=$(TOP_BUILD)/pdn.odb \
	    $(TOP_RUN) $(TOP_LOGS)/pdn.log flow/spurix_cls/pdn.tcl

# The bump feed points that the grid stage found are the top's power sources
# in sign-off. The table is committed, so it is written again here and any
# change shows in the checkout.
top-power-sources: top-pdn
	python3 flow/spurix_cls/power_sources.py $(TOP_BUILD)/power_sources.txt $(REV) \
	    signoff/spurix_cls-$(REV).power.toml

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
TOP_LOAD       := flow/spurix_cls/load.tcl $(KIT_TCL) $(TOP_SDC) $(TOP_PLACE_VIEWS)
TOP_TREE_LOAD  := flow/spurix_cls/load.tcl $(KIT_TCL) $(TOP_SDC) $(TOP_TREE_VIEWS)
TOP_FINAL_LOAD := flow/spurix_cls/load.tcl $(KIT_TCL) $(TOP_SDC) $(TOP_SLICE_VIEWS)

top-gplace: top-pdn
	$(STAGE) $(TOP_BUILD)/gplace.stamp $(TOP_BUILD)/gplace.odb \
	    $(TOP_BUILD)/pdn.odb flow/spurix_cls/global_place.tcl $(TOP_LOAD) -- \
	    env INPUT=$(TOP_BUILD)/pdn.odb OUTPUT=$(TOP_BUILD)/gplace.odb $(TOP_PLACE_ENV) \
	    $(TOP_RUN) $(TOP_LOGS)/gplace.log flow/spurix_cls/global_place.tcl

# Each top chain runs through chain k of slices 0 to 5 and then the top's own
# flops in a lane along the L, to end in the leg by scan_out[k]. The resets
# are asynchronous at the pins, so their synchronizers' first stages may not
# end a chain.
top-stitch: top-gplace
	$(STAGE) $(TOP_BUILD)/stitch.stamp $(TOP_BUILD)/stitch.odb \
	    $(TOP_BUILD)/gplace.odb flow/common/scan_stitch.tcl $(TOP_LOAD) -- \
	    env INPUT=$(TOP_BUILD)/gplace.odb OUTPUT=$(TOP_BUILD)/stitch.odb $(TOP_PLACE_ENV) \
	        LOAD=flow/spurix_cls/load.tcl SCAN_ORDER=lanes ASYNC_INPUTS="rst_n ring_rst_n" \
	        CHAIN_REPORT=$(TOP_BUILD)/scan_chains.txt \
	    $(TOP_RUN) $(TOP_LOGS)/stitch.log flow/common/scan_stitch.tcl

top-resize: top-stitch
	$(STAGE) $(TOP_BUILD)/resize.stamp $(TOP_BUILD)/resize.odb \
	    $(TOP_BUILD)/stitch.odb flow/spurix_cls/resize.tcl $(TOP_LOAD) -- \
	    env INPUT=$(TOP_BUILD)/stitch.odb OUTPUT=$(TOP_BUILD)/resize.odb $(TOP_PLACE_ENV) \
	    $(TOP_RUN) $(TOP_LOGS)/resize.log flow/spurix_cls/resize.tcl

top-dplace: top-resize
	$(STAGE) $(TOP_BUILD)/dplace.stamp $(TOP_BUILD)/dplace.odb \
	    $(TOP_BUILD)/resize.odb flow/spurix_cls/detail_place.tcl $(TOP_LOAD) -- \
	    env INPUT=$(TOP_BUILD)/resize.odb OUTPUT=$(TOP_BUILD)/dplace.odb $(TOP_PLACE_ENV) \
	    $(TOP_RUN) $(TOP_LOGS)/dplace.log flow/spurix_cls/detail_place.tcl

TOP_BANDS := leg 110.0 spine 146.0 bar 346.0

top-report: top-dplace
	$(STAGE) $(TOP_BUILD)/report.stamp $(TOP_BUILD)/reports/layout.png \
	    $(TOP_BUILD)/dplace.odb flow/common/report.tcl flow/common/layout_image.py $(TOP_LOAD) -- \
	    env INPUT=$(TOP_BUILD)/dplace.odb REPORT_DIR=$(TOP_BUILD)/reports $(TOP_PLACE_ENV) \
	        LOAD=flow/spurix_cls/load.tcl BANDS="$(TOP_BANDS)" IMAGE_WIDTH=720 \
	    $(TOP_RUN) $(TOP_LOGS)/report.log flow/common/report.tcl

top-place: top-dplace top-report

# ------------------------------------------------------------------------------
# Clock trees, routing and GDS
# ------------------------------------------------------------------------------
# The top's registers are balanced to the mean arrival at the slices'
# registers, which the slice's views give beside them.
TOP_SLICE_LATENCY := $(TOP_TREE_DIR)/cls_slice_ss_latency.txt $(TOP_TREE_DIR)/cls_slice_ff_latency.txt
TOP_ROUTED        := env CLOCK_TREE_BUILT=1 THREADS=$(TOP_THREADS)

top-cts: top-dplace top-tree-views
	$(STAGE) $(TOP_BUILD)/cts.stamp $(TOP_BUILD)/cts.odb \
	    $(TOP_BUILD)/dplace.odb flow/spurix_cls/cts.tcl $(TOP_TREE_LOAD) $(TOP_SLICE_LATENCY) -- \
	    env INPUT=$(TOP_BUILD)/dplace.odb OUTPUT=$(TOP_BUILD)/cts.odb $(TOP_TREE_ENV) \
	        SLICE_LATENCY="$(TOP_SLICE_LATENCY)" \
	    $(TOP_RUN) $(TOP_LOGS)/cts.log flow/spurix_cls/cts.tcl

# The clock balance is trimmed on global routes (flow/spurix_cls/clock_trim.tcl):
# the slices' branches evened out by sizing their stages, and the gap to the
# top's registers closed by the delay elements ahead of their tree.
top-trim: top-cts
	$(STAGE) $(TOP_BUILD)/trim.stamp $(TOP_BUILD)/trim.odb \
	    $(TOP_BUILD)/cts.odb flow/spurix_cls/clock_trim.tcl flow/common/global_route_start.tcl \
	    flow/spurix_cls/load_grt.tcl $(TOP_TREE_LOAD) $(TOP_SLICE_LATENCY) -- \
	    $(TOP_ROUTED) INPUT=$(TOP_BUILD)/cts.odb OUTPUT=$(TOP_BUILD)/trim.odb $(TOP_TREE_ENV) \
	        SLICE_LATENCY="$(TOP_SLICE_LATENCY)" LOAD=flow/spurix_cls/load_grt.tcl TOP_LAYER=M7 \
	    $(TOP_RUN) $(TOP_LOGS)/trim.log flow/spurix_cls/clock_trim.tcl

# The top has a stage of its own (flow/spurix_cls/global_route.tcl): its
# repairs keep a 150 um bound on wire length and every buffer, slew and
# capacitance get a 20% margin for detailed routing's detours, and hold a
# 15 ps margin.
top-grt: top-trim
	$(STAGE) $(TOP_BUILD)/grt.stamp $(TOP_BUILD)/grt.odb \
	    $(TOP_BUILD)/trim.odb flow/spurix_cls/global_route.tcl flow/common/global_route_start.tcl \
	    flow/spurix_cls/load_grt.tcl $(TOP_TREE_LOAD) -- \
	    $(TOP_ROUTED) INPUT=$(TOP_BUILD)/trim.odb OUTPUT=$(TOP_BUILD)/grt.odb $(TOP_TREE_ENV) \
	        LOAD=flow/spurix_cls/load_grt.tcl SDC=$(TOP_SDC) TOP_LAYER=M7 \
	        TOP_SLEW_MARGIN=20 TOP_HOLD_MARGIN=15 \
	    $(OPENROAD) $(TOP_LOGS)/grt.log flow/spurix_cls/global_route.tcl

top-route: top-grt
	$(STAGE) $(TOP_BUILD)/route.stamp $(TOP_BUILD)/route.odb \
	    $(TOP_BUILD)/grt.odb flow/spurix_cls/detail_route.tcl $(TOP_TREE_LOAD) -- \
	    $(TOP_ROUTED) INPUT=$(TOP_BUILD)/grt.odb OUTPUT=$(TOP_BUILD)/route.odb $(TOP_TREE_ENV) \
	        LOAD=flow/spurix_cls/load.tcl THREADS=$(TOP_ROUTE_THREADS) ROUTE_END_ITER=8 \
	    $(OPENROAD) $(TOP_LOGS)/route.log flow/spurix_cls/detail_route.tcl

# The routed top's parasitics, extracted in a session of their own.
top-route-spef: top-route
	$(STAGE) $(TOP_BUILD)/route_spef.stamp $(TOP_BUILD)/route.spef \
	    $(TOP_BUILD)/route.odb flow/common/extract.tcl flow/common/parasitics.tcl $(KIT_TCL) -- \
	    env INPUT=$(TOP_BUILD)/route.odb OUTPUT=$(TOP_BUILD)/route.spef \
	    $(OPENROAD) $(TOP_LOGS)/route_spef.log flow/common/extract.tcl

# The clock balance trimmed again on the routed wires
# (flow/spurix_cls/clock_trim_routed.sh): the routed top and the slices'
# final netlists timed flat on their extractions, one corner to a session,
# and threshold-voltage swaps of the branch stages and of the delay elements
# ahead of the top's registers' tree. Swaps keep every wire, so route.spef
# stands for the trimmed database.
TOP_SLICE_NETLIST := $(TOP_SLICE_DIR)/final.v
TOP_SLICE_SPEF    := $(TOP_SLICE_DIR)/final.spef

top-route-trim: top-route-spef top-final-views
	$(STAGE) $(TOP_BUILD)/route_trim.stamp $(TOP_BUILD)/route_trim.odb \
	    $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef $(TOP_SLICE_NETLIST) $(TOP_SLICE_SPEF) \
	    flow/spurix_cls/clock_trim_routed.sh flow/spurix_cls/clock_trim_routed.tcl \
	    flow/spurix_cls/clock_trim_solve.py flow/spurix_cls/clock_trim_apply.tcl \
	    checks/flat_session.tcl flow/common/kit_mend.tcl checks/port_registers.tcl $(KIT_TCL) $(TOP_SDC) -- \
	    env INPUT=$(TOP_BUILD)/route.odb SPEF=$(TOP_BUILD)/route.spef OUTPUT=$(TOP_BUILD)/route_trim.odb \
	        SLICE_NETLIST=$(TOP_SLICE_NETLIST) SLICE_SPEF=$(TOP_SLICE_SPEF) SDC=$(TOP_SDC) \
	        LOGS=$(TOP_LOGS) LIMIT_PS=$(BALANCE_LIMIT_PS) \
	    flow/spurix_cls/clock_trim_routed.sh

# Repair on the routed top, as for the slice. Clock wires are left as the
# tree's balance loop made them.
TOP_ECO_ENV := ECO_CLOCK_WIRE=0 ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10 ROUTE_END_ITER=8

top-eco: top-route-trim top-final-views
	$(STAGE) $(TOP_BUILD)/eco.stamp $(TOP_BUILD)/eco.odb \
	    $(TOP_BUILD)/route_trim.odb $(TOP_BUILD)/route.spef flow/common/eco.tcl \
	    flow/common/eco_reroute.tcl flow/common/parasitics.tcl $(TOP_FINAL_LOAD) -- \
	    $(TOP_ROUTED) INPUT=$(TOP_BUILD)/route_trim.odb SPEF=$(TOP_BUILD)/route.spef \
	        OUTPUT=$(TOP_BUILD)/eco.odb $(TOP_SLICE_ENV) LOAD=flow/spurix_cls/load.tcl SDC=$(TOP_SDC) \
	        $(TOP_ECO_ENV) THREADS=$(TOP_ROUTE_THREADS) \
	    flow/eco.sh $(TOP_LOGS)/eco.log flow/common/eco.tcl

# The repaired top's parasitics, and a last setup repair timed at SS alone
# (flow/common/setup_eco.tcl): the routed repair times both corners in one
# session on estimated wires for the nets that it touched, and its hold
# buffers came after its setup repair; on run 43 it ended within its margin
# while a session of the SS views alone on its extraction read -19.3 ps.
top-eco-spef: top-eco
	$(STAGE) $(TOP_BUILD)/eco_spef.stamp $(TOP_BUILD)/eco.spef \
	    $(TOP_BUILD)/eco.odb flow/common/extract.tcl flow/common/parasitics.tcl $(KIT_TCL) -- \
	    env INPUT=$(TOP_BUILD)/eco.odb OUTPUT=$(TOP_BUILD)/eco.spef \
	    $(OPENROAD) $(TOP_LOGS)/eco_spef.log flow/common/extract.tcl

top-setup: top-eco-spef top-final-views
	$(STAGE) $(TOP_BUILD)/setup.stamp $(TOP_BUILD)/setup.odb \
	    $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.spef flow/common/setup_eco.tcl \
	    flow/spurix_cls/load_corner.tcl flow/common/eco_reroute.tcl flow/common/parasitics.tcl \
	    $(KIT_TCL) $(TOP_SDC) $(TOP_SLICE_VIEWS) -- \
	    env INPUT=$(TOP_BUILD)/eco.odb SPEF=$(TOP_BUILD)/eco.spef OUTPUT=$(TOP_BUILD)/setup.odb \
	        $(TOP_SLICE_ENV) LOAD=flow/spurix_cls/load_corner.tcl CORNER=ss SDC=$(TOP_SDC) \
	        ECO_SETUP_MARGIN=5 ROUTE_END_ITER=8 THREADS=$(TOP_ROUTE_THREADS) \
	    flow/eco.sh $(TOP_LOGS)/setup.log flow/common/setup_eco.tcl

# The nets that the setup stage's router left markers on are routed again
# (flow/common/drc_fix.tcl).
top-drc-fix: top-setup
	$(STAGE) $(TOP_BUILD)/drc_fix.stamp $(TOP_BUILD)/drc_fix.odb \
	    $(TOP_BUILD)/setup.odb $(TOP_BUILD)/reports/setup_drc.rpt flow/common/drc_fix.tcl \
	    $(TOP_FINAL_LOAD) -- \
	    $(TOP_ROUTED) INPUT=$(TOP_BUILD)/setup.odb OUTPUT=$(TOP_BUILD)/drc_fix.odb $(TOP_SLICE_ENV) \
	        LOAD=flow/spurix_cls/load.tcl DRC_REPORT=$(TOP_BUILD)/reports/setup_drc.rpt \
	        DRC_FIX_REACH=0.6 THREADS=$(TOP_ROUTE_THREADS) ROUTE_END_ITER=8 \
	    $(OPENROAD) $(TOP_LOGS)/drc_fix.log flow/common/drc_fix.tcl

# The port registers' clock branches that the clock-net repair lengthened
# are shortened (flow/spurix_cls/skew_fix.tcl): on run 50 sign-off read the
# key ports' registers 67.5 ps after the mean at SS, against 47.05 ps, all
# under one tree buffer and the two repeaters below it. Timed at SS, where
# the spread is widest, on the extraction of the database before it.
top-drc-fix-spef: top-drc-fix
	$(STAGE) $(TOP_BUILD)/drc_fix_spef.stamp $(TOP_BUILD)/drc_fix.spef \
	    $(TOP_BUILD)/drc_fix.odb flow/common/extract.tcl flow/common/parasitics.tcl $(KIT_TCL) -- \
	    env INPUT=$(TOP_BUILD)/drc_fix.odb OUTPUT=$(TOP_BUILD)/drc_fix.spef \
	    $(OPENROAD) $(TOP_LOGS)/drc_fix_spef.log flow/common/extract.tcl

# A leaf's clock slew at SS runs about 1.08 times its slew at TT (A0's
# globally routed top, estimated), so 55 ps at SS splits a leaf at about
# 51 ps at TT, against the 60 ps limit.
top-skew: top-drc-fix-spef top-final-views
	$(STAGE) $(TOP_BUILD)/skew.stamp $(TOP_BUILD)/skew.odb \
	    $(TOP_BUILD)/drc_fix.odb $(TOP_BUILD)/drc_fix.spef flow/spurix_cls/skew_fix.tcl \
	    flow/spurix_cls/load_corner.tcl flow/common/eco_reroute.tcl flow/common/parasitics.tcl \
	    $(KIT_TCL) $(TOP_SDC) $(TOP_SLICE_VIEWS) -- \
	    env INPUT=$(TOP_BUILD)/drc_fix.odb SPEF=$(TOP_BUILD)/drc_fix.spef OUTPUT=$(TOP_BUILD)/skew.odb \
	        $(TOP_SLICE_ENV) LOAD=flow/spurix_cls/load_corner.tcl CORNER=ss SDC=$(TOP_SDC) \
	        SKEW_LATE_PS=45 SKEW_FIX_MASTER=BUFx16f_ASAP7_75t_L LEAF_SPLIT_SLEW_PS=55 \
	        ROUTE_END_ITER=8 THREADS=$(TOP_ROUTE_THREADS) \
	    flow/eco.sh $(TOP_LOGS)/skew.log flow/spurix_cls/skew_fix.tcl

# The shortened branch clocks 93 key-port registers about 50 ps earlier: on
# run 51 a session of the SS views alone then read setup -2.3 ps at
# g_port[0].u_key_port/entry_key[10], and one of the FF views alone hold
# -4.7 ps on scan inputs fed from those registers. Setup is repaired at SS
# alone (flow/common/setup_eco.tcl), then hold at FF alone
# (flow/common/hold_eco.tcl), which leaves without margin the endpoints that
# a session of the SS views lists with under 35 ps of setup slack, as the
# slice's hold stage does.
top-skew-spef: top-skew
	$(STAGE) $(TOP_BUILD)/skew_spef.stamp $(TOP_BUILD)/skew.spef \
	    $(TOP_BUILD)/skew.odb flow/common/extract.tcl flow/common/parasitics.tcl $(KIT_TCL) -- \
	    env INPUT=$(TOP_BUILD)/skew.odb OUTPUT=$(TOP_BUILD)/skew.spef \
	    $(OPENROAD) $(TOP_LOGS)/skew_spef.log flow/common/extract.tcl

top-skew-setup: top-skew-spef top-final-views
	$(STAGE) $(TOP_BUILD)/skew_setup.stamp $(TOP_BUILD)/skew_setup.odb \
	    $(TOP_BUILD)/skew.odb $(TOP_BUILD)/skew.spef flow/common/setup_eco.tcl \
	    flow/spurix_cls/load_corner.tcl flow/common/eco_reroute.tcl flow/common/parasitics.tcl \
	    $(KIT_TCL) $(TOP_SDC) $(TOP_SLICE_VIEWS) -- \
	    env INPUT=$(TOP_BUILD)/skew.odb SPEF=$(TOP_BUILD)/skew.spef OUTPUT=$(TOP_BUILD)/skew_setup.odb \
	        $(TOP_SLICE_ENV) LOAD=flow/spurix_cls/load_corner.tcl CORNER=ss SDC=$(TOP_SDC) \
	        ECO_SETUP_MARGIN=5 ROUTE_END_ITER=8 THREADS=$(TOP_ROUTE_THREADS) \
	    flow/eco.sh $(TOP_LOGS)/skew_setup.log flow/common/setup_eco.tcl

top-skew-setup-spef: top-skew-setup
	$(STAGE) $(TOP_BUILD)/skew_setup_spef.stamp $(TOP_BUILD)/skew_setup.spef \
	    $(TOP_BUILD)/skew_setup.odb flow/common/extract.tcl flow/common/parasitics.tcl $(KIT_TCL) -- \
	    env INPUT=$(TOP_BUILD)/skew_setup.odb OUTPUT=$(TOP_BUILD)/skew_setup.spef \
	    $(OPENROAD) $(TOP_LOGS)/skew_setup_spef.log flow/common/extract.tcl

top-hold-guard: top-skew-setup-spef top-final-views
	$(STAGE) $(TOP_BUILD)/hold_guard.stamp $(TOP_BUILD)/hold_guard.txt \
	    $(TOP_BUILD)/skew_setup.odb $(TOP_BUILD)/skew_setup.spef flow/common/setup_guard.tcl \
	    flow/spurix_cls/load_corner.tcl flow/common/parasitics.tcl $(KIT_TCL) $(TOP_SDC) $(TOP_SLICE_VIEWS) -- \
	    env INPUT=$(TOP_BUILD)/skew_setup.odb SPEF=$(TOP_BUILD)/skew_setup.spef OUTPUT=$(TOP_BUILD)/hold_guard.txt \
	        $(TOP_SLICE_ENV) LOAD=flow/spurix_cls/load_corner.tcl CORNER=ss SDC=$(TOP_SDC) GUARD_PS=35 \
	    $(OPENROAD) $(TOP_LOGS)/hold_guard.log flow/common/setup_guard.tcl

# The hold margin covers part of the slice views' optimism at the boundary:
# timed flat, paths into and out of the slices read up to 5.4 ps less hold
# than with the views on A0 (sign-off run 77 against the flat check), and on
# B0 (run 90) a path into slice 0 that met with the views missed by 11.0 ps
# at FF flat. What is left the close stage repairs on the flat netlist
# (top-close, below).
TOP_ECO_HOLD_MARGIN ?= 8

top-hold: top-hold-guard
	$(STAGE) $(TOP_BUILD)/hold.stamp $(TOP_BUILD)/hold.odb \
	    $(TOP_BUILD)/skew_setup.odb $(TOP_BUILD)/skew_setup.spef $(TOP_BUILD)/hold_guard.txt \
	    flow/common/hold_eco.tcl flow/spurix_cls/load_corner.tcl flow/common/eco_reroute.tcl \
	    flow/common/parasitics.tcl $(KIT_TCL) $(TOP_SDC) $(TOP_SLICE_VIEWS) -- \
	    env INPUT=$(TOP_BUILD)/skew_setup.odb SPEF=$(TOP_BUILD)/skew_setup.spef OUTPUT=$(TOP_BUILD)/hold.odb \
	        $(TOP_SLICE_ENV) LOAD=flow/spurix_cls/load_corner.tcl CORNER=ff SDC=$(TOP_SDC) \
	        HOLD_GUARD=$(TOP_BUILD)/hold_guard.txt GUARD_SETUP_SCALE=0.6 \
	        ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ROUTE_END_ITER=8 ECO_ALLOW_CONGESTION=1 \
	        THREADS=$(TOP_ROUTE_THREADS) \
	    flow/eco.sh $(TOP_LOGS)/hold.log flow/common/hold_eco.tcl

# Setup is repaired once more at SS alone, on the hold stage's extraction.
# On A0 (flow of 341b30d) the final top read setup -21.7 ps at SS at
# g_port[0].u_key_port/head_table[11], where the skew-setup stage's
# extraction had read +6.6 ps: the hold repair put a buffer (BUFx2, 39.6 ps
# at SS) on the key_data[117] net ahead of an earlier hold buffer that feeds
# the port's head and table logic. Its guard holds each endpoint's worst path
# alone, and this path was not the worst at FF. The repair's legalization
# also moved 522 placed cells along the leg's east edge, whose nets were
# routed again, and its router ended at 30 markers. This stage's router takes
# those markers up with the nets that it touches.
top-hold-spef: top-hold
	$(STAGE) $(TOP_BUILD)/hold_spef.stamp $(TOP_BUILD)/hold.spef \
	    $(TOP_BUILD)/hold.odb flow/common/extract.tcl flow/common/parasitics.tcl $(KIT_TCL) -- \
	    env INPUT=$(TOP_BUILD)/hold.odb OUTPUT=$(TOP_BUILD)/hold.spef \
	    $(OPENROAD) $(TOP_LOGS)/hold_spef.log flow/common/extract.tcl

top-hold-setup: top-hold-spef top-final-views
	$(STAGE) $(TOP_BUILD)/hold_setup.stamp $(TOP_BUILD)/hold_setup.odb \
	    $(TOP_BUILD)/hold.odb $(TOP_BUILD)/hold.spef flow/common/setup_eco.tcl \
	    flow/spurix_cls/load_corner.tcl flow/common/eco_reroute.tcl flow/common/parasitics.tcl \
	    $(KIT_TCL) $(TOP_SDC) $(TOP_SLICE_VIEWS) -- \
	    env INPUT=$(TOP_BUILD)/hold.odb SPEF=$(TOP_BUILD)/hold.spef OUTPUT=$(TOP_BUILD)/hold_setup.odb \
	        $(TOP_SLICE_ENV) LOAD=flow/spurix_cls/load_corner.tcl CORNER=ss SDC=$(TOP_SDC) \
	        ECO_SETUP_MARGIN=5 ROUTE_END_ITER=8 THREADS=$(TOP_ROUTE_THREADS) \
	    flow/eco.sh $(TOP_LOGS)/hold_setup.log flow/common/setup_eco.tcl

# The markers that the last setup repair's router left are routed again as in
# the DRC stage (flow/drc_fix.sh, which passes the database on unchanged when
# the report lists none). On A0 that router left four M3 shorts to the rails
# along the leg's east edge, where the hold repair had moved cells, and one
# M5 spacing marker at the notch's corner. Routed again with no cell moved,
# since each pin cleared its marker, three came back; so a marker against a
# supply here moves the pins out of the supply's strap column
# (DRC_FIX_POWER_COLUMN, flow/common/drc_fix.tcl). The M5 marker, a via's
# enclosure 0.069 um from the notch's obstruction where wide metal needs
# 0.072 um, came back on every reroute; a strip of obstruction along the
# notch's edge keeps its net away while it is routed again
# (DRC_FIX_OBSTRUCTION_STRIP). Up to three passes run while markers remain
# (DRC_FIX_PASSES, flow/drc_fix.sh).
top-hold-drc-fix: top-hold-setup
	$(STAGE) $(TOP_BUILD)/hold_drc_fix.stamp $(TOP_BUILD)/hold_drc_fix.odb \
	    $(TOP_BUILD)/hold_setup.odb $(TOP_BUILD)/reports/hold_setup_drc.rpt flow/common/drc_fix.tcl \
	    flow/drc_fix.sh $(TOP_FINAL_LOAD) -- \
	    $(TOP_ROUTED) INPUT=$(TOP_BUILD)/hold_setup.odb OUTPUT=$(TOP_BUILD)/hold_drc_fix.odb $(TOP_SLICE_ENV) \
	        LOAD=flow/spurix_cls/load.tcl DRC_REPORT=$(TOP_BUILD)/reports/hold_setup_drc.rpt \
	        DRC_FIX_REACH=0.6 DRC_FIX_POWER_COLUMN=1 DRC_FIX_OBSTRUCTION_STRIP=1 DRC_FIX_PASSES=3 \
	        THREADS=$(TOP_ROUTE_THREADS) ROUTE_END_ITER=8 \
	    flow/drc_fix.sh $(TOP_LOGS)/hold_drc_fix.log

# The last setup misses are repaired by threshold-voltage swaps alone, at SS
# on the extraction of the DRC stage's database, so that no wire changes
# (flow/common/vt_swap.tcl): on A0 that stage's router left
# g_port[0].u_key_port/key_ready at -1.3 ps, and one swap in a scratch
# folder took it to +5.2 ps with every wire kept. Hold at SS, which sign-off
# times too, is then repaired by swaps to slower twins (VT_HOLD_MARGIN):
# after the DRC stage's passes A0 read -1.4 ps at SS from key_data[118]
# (sign-off run 91), and two swaps of one hold buffer (SL to L to R) took
# it to +9.8 ps with setup kept at +5.1 ps.
top-hold-drc-fix-spef: top-hold-drc-fix
	$(STAGE) $(TOP_BUILD)/hold_drc_fix_spef.stamp $(TOP_BUILD)/hold_drc_fix.spef \
	    $(TOP_BUILD)/hold_drc_fix.odb flow/common/extract.tcl flow/common/parasitics.tcl $(KIT_TCL) -- \
	    env INPUT=$(TOP_BUILD)/hold_drc_fix.odb OUTPUT=$(TOP_BUILD)/hold_drc_fix.spef \
	    $(OPENROAD) $(TOP_LOGS)/hold_drc_fix_spef.log flow/common/extract.tcl

top-vt: top-hold-drc-fix-spef top-final-views
	$(STAGE) $(TOP_BUILD)/vt.stamp $(TOP_BUILD)/vt.odb \
	    $(TOP_BUILD)/hold_drc_fix.odb $(TOP_BUILD)/hold_drc_fix.spef flow/common/vt_swap.tcl \
	    flow/spurix_cls/load_corner.tcl flow/common/parasitics.tcl $(KIT_TCL) $(TOP_SDC) $(TOP_SLICE_VIEWS) -- \
	    env INPUT=$(TOP_BUILD)/hold_drc_fix.odb SPEF=$(TOP_BUILD)/hold_drc_fix.spef OUTPUT=$(TOP_BUILD)/vt.odb \
	        $(TOP_SLICE_ENV) LOAD=flow/spurix_cls/load_corner.tcl CORNER=ss SDC=$(TOP_SDC) \
	        VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=3 THREADS=$(TOP_THREADS) \
	    $(OPENROAD) $(TOP_LOGS)/vt.log flow/common/vt_swap.tcl

# The last two timing stages change cells' threshold voltages alone, so that
# every wire stays. The balance stage (flow/spurix_cls/balance.sh) makes the
# last change to either clock tree: the port registers' clock arrivals into
# the interface specification's band at SS with the views, where B0's run 90
# left 29 of them outside (54.7 ps against 47.05 ps), then the slices' clock
# balance trimmed flat, where A0's run 93 read slice 1 at +32.5 ps at FF.
# The close stage (flow/spurix_cls/close.sh) repairs setup and hold at SS
# with the views, then hold on the flat netlist in each mode at SS and FF,
# where the views read more hold than flat timing on paths into and out of
# the slices (B0's run 90: -11.0 ps at FF into slice 0). It fails unless the
# project's flat timing and clock balance checks, the views' setup and hold
# at SS and FF, and the port registers' band all pass on its result. Its flat
# sessions read each mode's constraints as sign-off resolves them
# (flow/spurix_cls/effective_sdc.tcl).
TOP_SHIFT_SDC := constraints/spurix_cls_shift.sdc
TOP_CLOSE_INPUTS = $(TOP_BUILD)/hold_drc_fix.spef $(TOP_SLICE_NETLIST) $(TOP_SLICE_SPEF) \
    flow/spurix_cls/close_apply.tcl flow/spurix_cls/port_skew_swap.tcl flow/spurix_cls/load_corner.tcl \
    flow/common/parasitics.tcl checks/flat_session.tcl flow/common/kit_mend.tcl checks/port_registers.tcl \
    $(KIT_TCL) $(TOP_SDC) $(TOP_SLICE_VIEWS)
TOP_CLOSE_ENV = SPEF=$(TOP_BUILD)/hold_drc_fix.spef SLICE_NETLIST=$(TOP_SLICE_NETLIST) \
    SLICE_SPEF=$(TOP_SLICE_SPEF) $(TOP_SLICE_ENV) SDC=$(TOP_SDC) LOGS=$(TOP_LOGS) \
    LIMIT_PS=$(BALANCE_LIMIT_PS) THREADS=$(TOP_THREADS)

# The close stage's setup guard. B0's update data reach all six slices from
# one register and inverter each: hold into slice 0 at FF and setup into
# slice 5 at SS pull on the same cells, and with A0's guard the swaps for
# the one left the other at -2.6 ps with the views (u_update_front/
# up_data[21] into slice 5). B0 guards setup with more margin (20 ps, and
# 12 ps where setup is given back, since the views read some paths several
# ps worse than flat timing: 6.0 ps on A0's g_port[1].u_key_port/
# head_table[13]) and counts a swap's cost at SS at 4.5 times its gain at
# FF.
TOP_CLOSE_GUARD_a0 := SETUP_MARGIN=10 RESTORE_MARGIN=3
TOP_CLOSE_GUARD_b0 := SETUP_MARGIN=20 RESTORE_MARGIN=12 GUARD_FACTOR=4.5

top-balance: top-vt top-final-views
	$(STAGE) $(TOP_BUILD)/balance.stamp $(TOP_BUILD)/balance.odb \
	    $(TOP_BUILD)/vt.odb $(TOP_CLOSE_INPUTS) flow/spurix_cls/balance.sh \
	    flow/spurix_cls/clock_trim_routed.sh flow/spurix_cls/clock_trim_routed.tcl \
	    flow/spurix_cls/clock_trim_solve.py flow/spurix_cls/clock_trim_apply.tcl \
	    flow/spurix_cls/balance_swap.tcl flow/spurix_cls/balance_choose.py -- \
	    env INPUT=$(TOP_BUILD)/vt.odb OUTPUT=$(TOP_BUILD)/balance.odb $(TOP_CLOSE_ENV) \
	        BALANCE_TARGET_PS=26 BALANCE_ROUNDS=6 PORT_SKEW_MARGIN=3 \
	    flow/spurix_cls/balance.sh

# Hold across the slices' boundary that no swap mends gets delay buffers,
# placed and routed (flow/spurix_cls/hold_buffer.sh), with the extraction
# after them: B0's update data reach all six slices from one register and
# inverter a bit, and slice 0's own branch needs the delay; A0's
# u_result_return/received_result[1] needs it after slice 0's rs_tag[1],
# where the faster capture clock would cost setup at the key ports. The pins
# are those that miss hold flat at SS or FF in either mode, timed against
# the constraints as sign-off resolves them.
top-hold-buffer: top-balance top-final-views
	$(STAGE) $(TOP_BUILD)/hold_buffer.stamp $(TOP_BUILD)/hold_buffer.odb \
	    $(TOP_BUILD)/balance.odb $(TOP_CLOSE_INPUTS) flow/spurix_cls/hold_buffer.sh \
	    flow/spurix_cls/hold_buffer_list.tcl flow/spurix_cls/hold_buffer.tcl flow/spurix_cls/load.tcl \
	    flow/common/eco_reroute.tcl flow/eco.sh flow/drc_fix.sh flow/common/drc_fix.tcl $(TOP_FINAL_LOAD) \
	    flow/spurix_cls/effective_sdc.tcl $(TOP_SHIFT_SDC) -- \
	    env INPUT=$(TOP_BUILD)/balance.odb OUTPUT=$(TOP_BUILD)/hold_buffer.odb $(TOP_CLOSE_ENV) \
	        SHIFT_SDC=$(TOP_SHIFT_SDC) BELOW_PS=0 PORT_BELOW_PS=3 HOLD_MARGIN=3 PER_BUFFER_PS=9 \
	        PER_BUFFER_SS_PS=18 BUFFER_CELL=BUFx2_ASAP7_75t_R \
	    flow/spurix_cls/hold_buffer.sh

top-hold-buffer-spef: top-hold-buffer
	$(STAGE) $(TOP_BUILD)/hold_buffer_spef.stamp $(TOP_BUILD)/hold_buffer.spef \
	    $(TOP_BUILD)/hold_buffer.odb flow/common/extract.tcl flow/common/parasitics.tcl $(KIT_TCL) -- \
	    env INPUT=$(TOP_BUILD)/hold_buffer.odb OUTPUT=$(TOP_BUILD)/hold_buffer.spef \
	    $(OPENROAD) $(TOP_LOGS)/hold_buffer_spef.log flow/common/extract.tcl

top-close: top-hold-buffer-spef top-final-views
	$(STAGE) $(TOP_BUILD)/close.stamp $(TOP_BUILD)/close.odb \
	    $(TOP_BUILD)/hold_buffer.odb $(TOP_CLOSE_INPUTS) $(TOP_BUILD)/hold_buffer.spef flow/spurix_cls/close.sh \
	    flow/spurix_cls/flat_repair.tcl flow/spurix_cls/flat_restore.tcl flow/spurix_cls/close_views.tcl \
	    flow/common/vt_swap.tcl flow/spurix_cls/effective_sdc.tcl \
	    checks/flat_timing.tcl checks/clock_edges.tcl checks/clock_balance.tcl $(TOP_SHIFT_SDC) \
	    -- \
	    env INPUT=$(TOP_BUILD)/hold_buffer.odb OUTPUT=$(TOP_BUILD)/close.odb $(TOP_CLOSE_ENV) \
	        SHIFT_SDC=$(TOP_SHIFT_SDC) HOLD_MARGIN=3 $(TOP_CLOSE_GUARD_$(REV)) SPEF=$(TOP_BUILD)/hold_buffer.spef \
	    flow/spurix_cls/close.sh

top-final: top-close top-final-views
	$(STAGE) $(TOP_BUILD)/final.stamp $(TOP_BUILD)/final.odb \
	    $(TOP_BUILD)/close.odb flow/common/finish.tcl flow/spurix_cls/load_final.tcl $(TOP_FINAL_LOAD) -- \
	    $(TOP_ROUTED) INPUT=$(TOP_BUILD)/close.odb OUTPUT=$(TOP_BUILD)/final.odb $(TOP_SLICE_ENV) \
	        LOAD=flow/spurix_cls/load_final.tcl \
	    $(OPENROAD) $(TOP_LOGS)/final.log flow/common/finish.tcl

top-gds: top-final
	$(STAGE) $(TOP_BUILD)/gds.stamp $(TOP_BUILD)/final.gds \
	    $(TOP_BUILD)/final.def $(TOP_SLICE_LEF) $(TOP_SLICE_DIR)/final.gds flow/common/stream.sh -- \
	    flow/common/stream.sh spurix_cls $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds \
	        $(TOP_SLICE_LEF) $(TOP_SLICE_DIR)/final.gds

# The routed top's picture in runs/ is drawn from its GDS, slices included.
top-picture: top-gds
	$(PYTHON_EXE) flow/common/layout_gds.py $(TOP_BUILD)/final.gds \
	    runs/spurix_cls-$(REV)-routed.png 720

# ==============================================================================
# Sign-off
# ==============================================================================

.PHONY: signoff

SIGNOFF_JOBS ?= 8

# Every level from its sources to GDS, then the command at each level, slice
# first, and the project's own checks. A failure does not stop the ones after
# it, and any failure fails the target.
signoff:
	$(MAKE) --no-print-directory slice-gds slice-abstract
	$(MAKE) --no-print-directory top-gds top-power-sources
	status=0; \
	signoff run signoff/cls_slice.toml -D rev=$(REV) -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/spurix_cls.toml -D rev=$(REV) -j $(SIGNOFF_JOBS) || status=1; \
	for level in cls_slice spurix_cls; do \
	    $(MAKE) --no-print-directory scan-sim LEVEL=$$level || status=1; \
	    $(MAKE) --no-print-directory check-own LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory xprop || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory clock-balance || status=1; \
	exit $$status

# ==============================================================================
# Continuous integration
# ==============================================================================

.PHONY: ci ci-signoff ci-slice-early ci-top-early formal test-formal xprop test-xprop

SIGNOFF_CORES ?= 4
CI_CHECKS     ?= lock,design,bench,coverage,mutants

# Bench and mutants at both levels, beside the slice flow and the early runs.
ci: formal test-formal xprop test-xprop test-clock-balance
	$(MAKE) --no-print-directory -j2 ci-signoff ci-top-early

# Handover proof: a core reset never moves a delta that the ring side may
# still be adding, and each bad copy of the sender must fail it.
FORMAL_BUILD := $(abspath build/formal)

formal:
	rm -rf $(FORMAL_BUILD)/cls_event_sender
	cd tests/formal && sby -f cls_event_sender.sby -d $(FORMAL_BUILD)/cls_event_sender > /dev/null
	grep -q "DONE (PASS" $(FORMAL_BUILD)/cls_event_sender/logfile.txt

# Four-state simulation in Icarus: no control output is unknown after reset,
# and a copy whose credit counters lack their reset must fail.
XPROP_BUILD := build/xprop
XPROP_FILES  = models/*.sv models/*.v \
               $$($(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('designs/spurix_cls.json'))['files']))") \
               tests/xprop/spurix_cls_xprop_tb.sv

xprop:
	mkdir -p $(XPROP_BUILD)
	iverilog -g2012 -o $(XPROP_BUILD)/sim -s spurix_cls_xprop_tb $(XPROP_FILES) 2> $(XPROP_BUILD)/compile.log
	vvp -n $(XPROP_BUILD)/sim > $(XPROP_BUILD)/sim.log
	grep -q "^XPROP PASS" $(XPROP_BUILD)/sim.log

test-xprop:
	rm -rf $(XPROP_BUILD)/bad && mkdir -p $(XPROP_BUILD)/bad
	cp -r rtl models tests designs $(XPROP_BUILD)/bad/
	cd $(XPROP_BUILD)/bad && patch -s -p1 < $(CURDIR)/tests/cases/key_port_credit_no_reset.patch
	cd $(XPROP_BUILD)/bad && iverilog -g2012 -o sim -s spurix_cls_xprop_tb $(XPROP_FILES) 2> compile.log
	cd $(XPROP_BUILD)/bad && vvp -n sim > sim.log; grep -q "^XPROP FAIL" sim.log

test-formal:
	for patch in tests/cases/event_sender_*.patch; do \
	    copy=$(FORMAL_BUILD)/bad/$$(basename $$patch .patch); \
	    rm -rf $$copy && mkdir -p $$copy && cp -r rtl tests $$copy/ && \
	    (cd $$copy && patch -s -p1 < $(CURDIR)/$$patch) && \
	    ! (cd $$copy/tests/formal && sby -f cls_event_sender.sby -d $$copy/out > /dev/null) && \
	    grep -q "Assert failed" $$copy/out/logfile.txt || exit 1; \
	done

ci-signoff:
	signoff run signoff/spurix_cls.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) \
	    --out build/ci/signoff-spurix_cls
	signoff run signoff/cls_slice.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) \
	    --out build/ci/signoff-cls_slice

ci-slice-early: ci-flow test-ci-check
	signoff run signoff/cls_slice.toml --early $(SLICE_BUILD)/stitch.odb -D rev=$(REV) \
	    -j $(SIGNOFF_CORES) --out build/ci/early-cls_slice

ci-top-early: ci-slice-early
	$(MAKE) --no-print-directory top-synth TOP_PLACE_FROM=stitch
	signoff run signoff/spurix_cls.toml --early build/spurix_cls/synth.v -D rev=$(REV) -D slices=/stitch \
	    -j $(SIGNOFF_CORES) --out build/ci/early-spurix_cls

# ==============================================================================
# Scan shift simulation
# ==============================================================================

.PHONY: scan-sim test-scan-sim

# The final database is taken where there is one. Before that, both the
# stitched and the placed database hold the chains, and the newer one is
# taken, because a stitch rerun leaves the placed one stale.
scan_odb = $(shell if [ -f $(1)/final.odb ]; then echo $(1)/final.odb; \
                   elif [ $(1)/stitch.odb -nt $(1)/dplace.odb ]; then echo $(1)/stitch.odb; \
                   else echo $(1)/dplace.odb; fi)

LEVEL            ?= cls_slice
SCAN_BUILD        = build/$(LEVEL)-$(REV)
SCAN_ODB         ?= $(call scan_odb,$(SCAN_BUILD))
SCAN_SLICE_BUILD  = build/cls_slice-$(REV)
SCAN_SLICE        = $(if $(filter spurix_cls,$(LEVEL)), \
                        $(call scan_odb,$(SCAN_SLICE_BUILD)) $(SCAN_SLICE_BUILD)/scan_chains.txt)

# Every chain of LEVEL, shifted in Icarus on the netlist of its database. At
# the top the slice netlist of the same revision is simulated with it.
scan-sim:
	tests/scan/scan_sim.sh $(SCAN_BUILD)/scan_sim $(SCAN_ODB) $(SCAN_BUILD)/scan_chains.txt \
	    $(SCAN_SLICE)

# A copy of the slice whose chain 3 skips a flop must fail, and the simulation
# must have run to say so (exit status 1, not 2).
test-scan-sim:
	mkdir -p $(SLICE_BUILD)/cases
	env THREADS=1 INPUT=$(call scan_odb,$(SLICE_BUILD)) OUTPUT=$(SLICE_BUILD)/cases/scan_skip.odb \
	    $(OPENROAD) $(SLICE_LOGS)/scan_skip.log tests/cases/scan_skip.tcl
	tests/scan/scan_sim.sh $(SLICE_BUILD)/cases/scan_sim $(SLICE_BUILD)/cases/scan_skip.odb \
	    $(SLICE_BUILD)/scan_chains.txt; test $$? -eq 1

# ==============================================================================
# Own checks
# ==============================================================================

.PHONY: check-own test-check-own

# Plan targets that signoff does not measure, on one level's database: the
# slice's utilization, the SLVT share at both levels, and at the top the
# channels between slices and the IR drop split between the levels, from the
# signoff runs of both. At both levels, the proof behind the top's one false
# path: scan inputs reach only SI pins, and scan_en every scan enable
# (checks/scan_inputs.tcl). The final database is taken once it exists.
CHECK_BUILD   = build/$(LEVEL)-$(REV)
CHECK_LOGS    = build/checks/$(LEVEL)-$(REV)
ODB          ?= $(firstword $(wildcard $(CHECK_BUILD)/final.odb) $(CHECK_BUILD)/dplace.odb)
IR_SLICE_RUN ?= build/signoff/cls_slice-$(REV)
IR_TOP_RUN   ?= build/signoff/spurix_cls-$(REV)
CHECK_TCL     = $(if $(filter spurix_cls,$(LEVEL)),slvt_share channels,utilization slvt_share) scan_inputs
CHECK_RUN     = openroad -no_init -no_splash -exit -threads 1

check-own:
	@case "$(LEVEL)" in cls_slice|spurix_cls) ;; *) echo "LEVEL must be cls_slice or spurix_cls"; exit 1;; esac
	@mkdir -p $(CHECK_LOGS)
	@failed=0; \
	for check in $(CHECK_TCL); do \
	    env ODB=$(ODB) REV=$(REV) $(CHECK_RUN) checks/$$check.tcl > $(CHECK_LOGS)/$$check.log 2>&1 || failed=1; \
	    cat $(CHECK_LOGS)/$$check.log; \
	done; \
	if [ $(LEVEL) = spurix_cls ]; then \
	    python3 checks/ir_shares.py $(IR_SLICE_RUN) $(IR_TOP_RUN) || failed=1; \
	fi; \
	exit $$failed

# Each check must fail on its bad input, and for the reason given: the slice
# with every flop doubled, the slice with half its cells removed, the slice
# with its logic in SLVT, the slice with a
# scan input on a D pin, the bar with
# slice 3 moved east, a top over its share of the drop and a top run with no
# drop figure. The Tcl cases change the database in memory only.
CHECK_CASES = build/checks/cases

test-check-own:
	@mkdir -p $(CHECK_CASES)
	! env ODB=$(SLICE_BUILD)/dplace.odb REV=$(REV) BAD_INPUT=tests/cases/own_doubled_flops.tcl \
	    $(CHECK_RUN) checks/utilization.tcl > $(CHECK_CASES)/utilization.log 2>&1
	grep "^FAIL utilization" $(CHECK_CASES)/utilization.log
	! env ODB=$(SLICE_BUILD)/dplace.odb REV=$(REV) BAD_INPUT=tests/cases/own_removed_cells.tcl \
	    $(CHECK_RUN) checks/utilization.tcl > $(CHECK_CASES)/utilization_under.log 2>&1
	grep "^FAIL utilization" $(CHECK_CASES)/utilization_under.log
	! env ODB=$(SLICE_BUILD)/dplace.odb BAD_INPUT=tests/cases/own_slvt_swap.tcl \
	    $(CHECK_RUN) checks/slvt_share.tcl > $(CHECK_CASES)/slvt_share.log 2>&1
	grep "^FAIL SLVT share" $(CHECK_CASES)/slvt_share.log
	! env ODB=$(SLICE_BUILD)/dplace.odb BAD_INPUT=tests/cases/scan_in_to_d.tcl \
	    $(CHECK_RUN) checks/scan_inputs.tcl > $(CHECK_CASES)/scan_inputs.log 2>&1
	grep "^FAIL scan inputs: scan_in\[0\] reaches .*/D$$" $(CHECK_CASES)/scan_inputs.log
	! env ODB=$(TOP_BUILD)/dplace.odb BAD_INPUT=tests/cases/own_shifted_slice.tcl \
	    $(CHECK_RUN) checks/channels.tcl > $(CHECK_CASES)/channels.log 2>&1
	grep "^FAIL channel 2-3" $(CHECK_CASES)/channels.log
	python3 checks/ir_shares.py tests/cases/own_ir_over/cls_slice-a0 tests/cases/own_ir_over/spurix_cls-a0 \
	    > $(CHECK_CASES)/ir_over.log; test $$? -eq 1
	grep "^FAIL spurix_cls" $(CHECK_CASES)/ir_over.log
	python3 checks/ir_shares.py tests/cases/own_ir_over/cls_slice-a0 tests/cases/own_ir_no_figure/spurix_cls-a0 \
	    > $(CHECK_CASES)/ir_no_figure.log; test $$? -eq 2
	grep "gives no ir_drop_pct" $(CHECK_CASES)/ir_no_figure.log

# ==============================================================================
# Flat timing
# ==============================================================================

.PHONY: flat-timing test-flat-timing

# The top and its six slices timed as one netlist, from the final netlists and
# parasitics of both levels' sign-off runs, in one sta session for each mode
# and corner. signoff times the top with the slice's Liberty view instead.
FLAT_SLICE_RUN ?= build/signoff/cls_slice-$(REV)
FLAT_TOP_RUN   ?= build/signoff/spurix_cls-$(REV)
FLAT_BUILD      = build/flat_timing/$(REV)
FLAT_STA        = sta -no_init -exit

flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@failed=0; \
	for mode in func shift; do \
	    for corner in ss ff; do \
	        log=$(FLAT_BUILD)/$${mode}_$$corner.log; \
	        env MODE=$$mode CORNER=$$corner \
	            SLICE_NETLIST=$(FLAT_SLICE_RUN)/layout/final.v TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
	            $(FLAT_STA) checks/flat_timing.tcl > $$log 2>&1 || failed=1; \
	        grep -q "^PASS flat timing" $$log || failed=1; \
	        grep -E "^(flat_|PASS|FAIL)" $$log || tail -5 $$log; \
	    done; \
	done; \
	exit $$failed

# The check must fail with no SPEF beside the netlists, with the top's SPEF
# given for the slice, with SPEFs that hold the clock port's net alone, with
# no effective SDC of a sign-off run beside the netlists, and in shift mode
# with the kit's views unmended, where the clock gates pass no rising edge.
# The netlists of the first four cases are written from the placed
# databases, in place of sign-off's, and the cases that reach the parasitics
# read the source SDC; the last reads the sign-off runs' netlists and
# parasitics, and needs both levels' sign-off runs.
FLAT_CASES    = $(FLAT_BUILD)/cases
FLAT_NETLISTS = SLICE_NETLIST=$(FLAT_CASES)/netlists/cls_slice.v \
                TOP_NETLIST=$(FLAT_CASES)/netlists/spurix_cls.v

test-flat-timing:
	@mkdir -p $(FLAT_CASES)/netlists
	env THREADS=1 INPUT=$(SLICE_BUILD)/dplace.odb OUTPUT=$(FLAT_CASES)/netlists/cls_slice.v \
	    $(OPENROAD) $(FLAT_CASES)/slice_netlist.log tests/cases/flat_netlist.tcl
	env THREADS=1 INPUT=$(TOP_BUILD)/dplace.odb OUTPUT=$(FLAT_CASES)/netlists/spurix_cls.v \
	    $(OPENROAD) $(FLAT_CASES)/top_netlist.log tests/cases/flat_netlist.tcl
	! env MODE=func CORNER=ss $(FLAT_NETLISTS) SDC=constraints/spurix_cls_func.sdc \
	    $(FLAT_STA) checks/flat_timing.tcl > $(FLAT_CASES)/no_spef.log 2>&1
	grep "^FAIL flat timing func ss: no file .*/parasitics/SS.spef" $(FLAT_CASES)/no_spef.log
	! env MODE=func CORNER=ss $(FLAT_NETLISTS) SDC=constraints/spurix_cls_func.sdc \
	    TOP_SPEF=tests/cases/flat_clock_only_top.spef SLICE_SPEF=tests/cases/flat_clock_only_top.spef \
	    $(FLAT_STA) checks/flat_timing.tcl > $(FLAT_CASES)/wrong_design.log 2>&1
	grep "^FAIL flat timing func ss: .* is of design 'spurix_cls', not cls_slice" $(FLAT_CASES)/wrong_design.log
	! env MODE=func CORNER=ss $(FLAT_NETLISTS) SDC=constraints/spurix_cls_func.sdc \
	    TOP_SPEF=tests/cases/flat_clock_only_top.spef SLICE_SPEF=tests/cases/flat_clock_only_slice.spef \
	    $(FLAT_STA) checks/flat_timing.tcl > $(FLAT_CASES)/clock_only.log 2>&1
	grep "^FAIL flat timing func ss: loaded drivers lack parasitics" $(FLAT_CASES)/clock_only.log
	! env MODE=func CORNER=ss $(FLAT_NETLISTS) \
	    TOP_SPEF=tests/cases/flat_clock_only_top.spef SLICE_SPEF=tests/cases/flat_clock_only_slice.spef \
	    $(FLAT_STA) checks/flat_timing.tcl > $(FLAT_CASES)/no_sdc.log 2>&1
	grep "^FAIL flat timing func ss: no file .*/timing/func/SS/effective.sdc" $(FLAT_CASES)/no_sdc.log
	! env MODE=shift CORNER=ff KIT_VIEWS=unmended SLICE_NETLIST=$(FLAT_SLICE_RUN)/layout/final.v \
	    TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
	    $(FLAT_STA) checks/flat_timing.tcl > $(FLAT_CASES)/unmended.log 2>&1
	grep "^FAIL flat timing shift ff: [0-9]* registers see no clock on their active edge" $(FLAT_CASES)/unmended.log

# ==============================================================================
# Clock balance
# ==============================================================================

.PHONY: clock-balance test-clock-balance

# The top's port registers must clock within 30 ps of each slice copy's, at
# SS and at FF. Both levels are read flat from their sign-off runs' netlists
# and parasitics, one sta session for each corner as sign-off runs them, so
# the slice's own tree is timed on its extracted wires. A session that ends
# without its verdict, for any reason, fails the target.
BALANCE_SLICE_RUN ?= build/signoff/cls_slice-$(REV)
BALANCE_TOP_RUN   ?= build/signoff/spurix_cls-$(REV)
BALANCE_LIMIT_PS  ?= 30
BALANCE_BUILD      = build/clock_balance/$(REV)
BALANCE_STA        = timeout 3600 sta -no_init -exit

clock-balance:
	@mkdir -p $(BALANCE_BUILD)
	@failed=0; \
	for corner in ss ff; do \
	    log=$(BALANCE_BUILD)/$$corner.log; \
	    env CORNER=$$corner LIMIT_PS=$(BALANCE_LIMIT_PS) \
	        SLICE_NETLIST=$(BALANCE_SLICE_RUN)/layout/final.v TOP_NETLIST=$(BALANCE_TOP_RUN)/layout/final.v \
	        $(BALANCE_STA) checks/clock_balance.tcl > $$log 2>&1 || failed=1; \
	    grep -q "^PASS clock balance" $$log || failed=1; \
	    sed -n '/^Clock arrivals/,/^$$/p' $$log; \
	    grep -E "^(PASS|FAIL)" $$log || tail -5 $$log; \
	done; \
	exit $$failed

# A small top with six one-buffer slices must pass, and must fail with a
# slice clock wire that makes the slices' registers 104 ps late at SS, with
# the clock port's wire alone for the slice, with the top's SPEF given for
# the slice, and with no SPEF beside the netlists.
BALANCE_CASES = $(BALANCE_BUILD)/cases
BALANCE_SMALL = CORNER=ss SDC=tests/cases/clock_balance.sdc \
                SLICE_NETLIST=tests/cases/clock_balance_slice.v \
                TOP_NETLIST=tests/cases/clock_balance_top.v

test-clock-balance:
	@mkdir -p $(BALANCE_CASES)
	env $(BALANCE_SMALL) TOP_SPEF=tests/cases/clock_balance_top.spef SLICE_SPEF=tests/cases/clock_balance_slice.spef \
	    $(BALANCE_STA) checks/clock_balance.tcl > $(BALANCE_CASES)/balanced.log 2>&1
	grep "^PASS clock balance ss: worst g_slice\[[0-5]\].u_slice " $(BALANCE_CASES)/balanced.log
	! env $(BALANCE_SMALL) TOP_SPEF=tests/cases/clock_balance_top.spef SLICE_SPEF=tests/cases/clock_balance_slice_late.spef \
	    $(BALANCE_STA) checks/clock_balance.tcl > $(BALANCE_CASES)/late.log 2>&1
	grep "^FAIL clock balance ss: g_slice\[0\].u_slice +[0-9.]* ps, .* limit 30 ps$$" $(BALANCE_CASES)/late.log
	! env $(BALANCE_SMALL) TOP_SPEF=tests/cases/clock_balance_top.spef SLICE_SPEF=tests/cases/flat_clock_only_slice.spef \
	    $(BALANCE_STA) checks/clock_balance.tcl > $(BALANCE_CASES)/clock_only.log 2>&1
	grep "^FAIL clock balance ss: loaded drivers lack parasitics" $(BALANCE_CASES)/clock_only.log
	! env $(BALANCE_SMALL) TOP_SPEF=tests/cases/clock_balance_top.spef SLICE_SPEF=tests/cases/clock_balance_top.spef \
	    $(BALANCE_STA) checks/clock_balance.tcl > $(BALANCE_CASES)/wrong_design.log 2>&1
	grep "^FAIL clock balance ss: .* is of design 'spurix_cls', not cls_slice" $(BALANCE_CASES)/wrong_design.log
	! env $(BALANCE_SMALL) $(BALANCE_STA) checks/clock_balance.tcl > $(BALANCE_CASES)/no_spef.log 2>&1
	grep "^FAIL clock balance ss: no file tests/parasitics/SS.spef" $(BALANCE_CASES)/no_spef.log

include mk/handoff.mk
