# ==============================================================================
# handoff.mk                            Hand-off views of both levels
# ==============================================================================

.PHONY: handoff handoff-views

# The views are written from each level's final build, which is never
# rebuilt from here: a missing database stops the target. The folders can be
# pointed at copies of a finished build.
HANDOFF_SLICE_DIR ?= $(SLICE_BUILD)
HANDOFF_TOP_DIR   ?= $(TOP_BUILD)
HANDOFF_OUT       ?= build/handoff/$(REV)
HANDOFF_THREADS   ?= 2

HANDOFF_SLICE_INPUTS := $(addprefix $(HANDOFF_SLICE_DIR)/,final.odb final.gds final.v cls_slice.lef \
                          cls_slice_ss.lib cls_slice_tt.lib cls_slice_ff.lib \
                          pin_order/east.txt pin_order/south.txt pin_order/west.txt)
HANDOFF_TOP_INPUTS   := $(addprefix $(HANDOFF_TOP_DIR)/,final.odb final.gds final.v \
                          pins_east.txt pins_west.txt power_sources.txt)

HANDOFF_SCRIPTS := $(wildcard flow/handoff/*) $(KIT_TCL) flow/common/parasitics.tcl \
                   flow/common/extract.tcl flow/openroad.sh

HANDOFF_RUN := env THREADS=$(HANDOFF_THREADS) flow/handoff/handoff.sh

handoff: $(HANDOFF_OUT)/cls_slice/MANIFEST $(HANDOFF_OUT)/spurix_cls/MANIFEST

$(HANDOFF_OUT)/cls_slice/MANIFEST: $(HANDOFF_SLICE_INPUTS) $(HANDOFF_SCRIPTS) \
                                   flow/cls_slice/load_corner.tcl $(wildcard constraints/cls_slice_*.sdc)
	$(HANDOFF_RUN) cls_slice $(REV) $(HANDOFF_SLICE_DIR) $(HANDOFF_OUT)

$(HANDOFF_OUT)/spurix_cls/MANIFEST: $(HANDOFF_TOP_INPUTS) $(HANDOFF_OUT)/cls_slice/MANIFEST \
                                    $(HANDOFF_SCRIPTS) flow/cls_slice/abstract.tcl \
                                    flow/spurix_cls/load_corner.tcl $(wildcard constraints/spurix_cls_*.sdc)
	$(HANDOFF_RUN) spurix_cls $(REV) $(HANDOFF_TOP_DIR) $(HANDOFF_OUT)

# The small views go into the checkout, where sign-off compares them with
# the ones just built ([[rebuilt]]).
handoff-views: $(HANDOFF_OUT)/cls_slice/MANIFEST $(HANDOFF_OUT)/spurix_cls/MANIFEST
	for level in cls_slice spurix_cls; do \
	    rm -rf views/$(REV)/$$level && mkdir -p views/$(REV)/$$level && \
	    cp -r $(HANDOFF_OUT)/$$level/views/. views/$(REV)/$$level/ || exit 1; \
	done
