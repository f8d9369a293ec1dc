# Full-rate derivative at L = 2

L2 := build/$(DESIGN)_l2
L2_SRC := $(L2)/src
L2_DESIGN := l2/design.json
L2_SETTINGS := flow/settings/l2

# The L = 1 layout keeps 8 threads beside it in CI
L2_THREADS := 7

# Floorplan of the derivative, chosen by the placement trials
L2_FLOORPLAN ?= stacks

# Patches on the copy
# ECO 1 first, then any change that only L = 2 needs.
L2_RTL_PATCHES := eco/rtl.patch $(wildcard l2/rtl.patch)
L2_TB_PATCHES := eco/tb.patch

.PHONY: l2-src l2-synth

# Patched copy at L = 2
# The copy's top defaults to two lanes, so that every tool that builds it, sign-off included, builds L = 2.
l2-src: $(L2_SRC)/done

$(L2_SRC)/key: $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv) $(SDC_INPUTS) $(L2_RTL_PATCHES) \
    $(L2_TB_PATCHES) FORCE
	$(update_source_key)

$(L2_SRC)/done: $(L2_SRC)/key
	rm -rf $(L2_SRC)/rtl $(L2_SRC)/tb $(L2_SRC)/constraints
	cp -r rtl tb constraints $(L2_SRC)/
	for patch in $(L2_RTL_PATCHES) $(L2_TB_PATCHES); do patch -p1 -s -d $(L2_SRC) < $$patch; done
	sed -i 's/^  parameter int LANES = 1$$/  parameter int LANES = 2/' $(L2_SRC)/rtl/efi_slice.sv
	grep -qx '  parameter int LANES = 2' $(L2_SRC)/rtl/efi_slice.sv || { echo "l2: LANES default not set"; exit 1; }
	touch $@

# Stages of the derivative
# Each runs the stage of the same name on the derivative's netlist, settings and thread count.
# $(call l2_make,BUILD_DIR,FLOORPLAN,FIGURE_STEM)
l2_make = $(MAKE) --no-print-directory BUILD=$(1) NETLIST=$(L2)/synth/$(DESIGN).v LANES=2 THREADS=$(L2_THREADS) \
  SYNTH_SOURCE=$(L2_SRC) FLOW_SETTINGS=$(L2_SETTINGS) FLOORPLAN=$(2) FIGURE=doc/figures/$(3)_placed.png \
  ROUTED_FIGURE=doc/figures/$(3)_routed.png EQUIV_RTL=$(L2_SRC)/rtl SIGNOFF_CONFIG=signoff/$(DESIGN)_l2.toml \
  EARLY_OUT=build/signoff/early_l2 KIT_EXTRA_LEFS=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  KIT_EXTRA_GDS=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds IR_DESIGN=$(L2_DESIGN)
L2_MAKE := $(call l2_make,$(L2),$(L2_FLOORPLAN),$(DESIGN)_l2)

L2_STAGES := floorplan power scan place cts global-route route eco finish flow check-floorplan check-flow picture \
  routed-picture equiv early place-ir cts-ir
.PHONY: $(addprefix l2-,$(L2_STAGES))

l2-synth: $(L2_SRC)/done
	@$(L2_MAKE) synth

$(addprefix l2-,$(L2_STAGES)): l2-%: l2-synth
	@$(L2_MAKE) $*

# Placement trials of the floorplans
# Each trial places the same netlist in a folder of its own, checks it against its floorplan, draws it, and
# builds the clock tree and routes globally for the overflow and the wire of the macro buses.
L2_TRIALS := pinwheels stacks
.PHONY: $(addprefix l2-trial-,$(L2_TRIALS))

$(addprefix l2-trial-,$(L2_TRIALS)): l2-trial-%: l2-synth
	@$(call l2_make,$(L2)/trial/$*,$*,$(DESIGN)_l2_$*) place check-floorplan picture global-route

# Clock tree trials on the chosen floorplan
.PHONY: l2-tree-trial
L2_TREE_TRIAL ?= slvt

l2-tree-trial: l2-synth
	@$(call l2_make,$(L2)/trial/tree_$(L2_TREE_TRIAL),$(L2_FLOORPLAN),$(DESIGN)_l2_tree) place cts

# Sign-off of the derivative
# make signoff runs its configuration and the own checks on its layout after those of Release 1.x.
.PHONY: l2-layout l2-own-checks l2-grade-reports l2-grade-excerpts
L2_SIGNOFF_JOBS ?=
L2_OWN_CHECKS := BUILD=$(L2) OWN_CHECK_CONFIG=signoff/$(DESIGN)_l2.toml OWN_CHECK_DESIGN=$(L2_DESIGN) \
  OWN_CHECKS_WORK=$(L2)/own_checks

l2-layout: l2-finish

l2-own-checks: l2-layout
	@$(MAKE) --no-print-directory own-checks $(L2_OWN_CHECKS)

# Grade reports of the derivative and their excerpts in runs/, named apart from those of Release 1.1
# Neither depends on the layout's targets, so that a grade run never starts the flow.
L2_GRADE := $(L2_OWN_CHECKS) REPORT_DIR=$(L2)/reports

l2-grade-reports:
	@$(MAKE) --no-print-directory grade-reports $(L2_GRADE)

l2-grade-excerpts:
	@$(MAKE) --no-print-directory grade-excerpts $(L2_GRADE) GRADE_PREFIX=grade_l2_

# Release 2.0's clock arrivals for the drop-in comparison, on wires with the kit's via resistance
# Release 2.0 published its arrivals (doc/handoff/efi_slice_l2_clock_latency.txt) from wires with every via a
# short; a later release's arrivals, measured as the sign-off extracts, are compared with this table instead, so
# that both sides are measured alike. It does not depend on the layout's targets, so it never starts the flow:
# build Release 2.0 first (make l2-layout).
.PHONY: l2-dropin-reference
L2_DROPIN_REFERENCE := doc/dropin/$(DESIGN)_l2_clock_latency.txt

l2-dropin-reference:
	@test -f $(L2)/final/$(DESIGN).def || { echo "l2-dropin-reference: build $(L2)/final/$(DESIGN).def first"; exit 1; }
	OWN_CHECKS_WORK=$(L2)/own_checks PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/clock_latency.py \
	  --def $(L2)/final/$(DESIGN).def --jobs 3 --table $(L2)/dropin_reference.txt
	{ echo "# Written by make l2-dropin-reference (scripts/clock_latency.py --table) at commit $$(git rev-parse --short HEAD)" \
	    "from Release 2.0's final DEF, md5 $$(md5sum $(L2)/final/$(DESIGN).def | cut -c1-8)"; \
	  cat $(L2)/dropin_reference.txt; } > $(L2_DROPIN_REFERENCE)
