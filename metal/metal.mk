# Metal-only change of Release 2.2

METAL := build/$(DESIGN)_l2_spare_metal
METAL_START := $(L2S)/final/$(DESIGN).odb

# Metal revision that the tie pairs are set to, 1 for the trial
METAL_REVISION ?= 1

.PHONY: l2s-metal-revision l2s-metal-trial

# Set the revision bits on Release 2.2's final database
# Each bit that changes moves to the other cell of its pair, and its net alone is routed again.
l2s-metal-revision: l2s-layout
	@mkdir -p $(METAL)/revision
	BUILD_DIR=$(METAL) METAL_START=$(METAL_START) METAL_REVISION=$(METAL_REVISION) FLOW_SETTINGS=$(L2S_SETTINGS) \
	  THREADS=$(L2_THREADS) $(LAYOUT_TOOL) -no_init -exit -threads $(L2_THREADS) metal/revision.tcl 2>&1 \
	  | tee $(METAL)/revision/revision.log

# The trial: the sign-off's frozen check on the changed layout, in a run of its own
l2s-metal-trial: l2s-metal-revision
	signoff run signoff/$(DESIGN)_l2_spare_metal.toml --only frozen --out build/signoff/metal_trial
