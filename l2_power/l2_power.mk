# Drop and power recovery of the derivative (Release 2.1)

L2P := build/$(DESIGN)_l2_power
L2P_SRC := $(L2P)/src
L2P_DESIGN := l2_power/design.json
L2P_SETTINGS := flow/settings/l2_power

# Patches on the copy
# Those of the derivative, then the macro clock gates. The bench's patch holds the design's assertions until the
# first reset: from a random start state one of them fired on the first clock edge, before core_rst, a synchronous
# register, had taken its reset.
L2P_RTL_PATCHES := $(L2_RTL_PATCHES) l2_power/rtl.patch
L2P_TB_PATCHES := $(L2_TB_PATCHES) l2_power/tb.patch

.PHONY: l2p-src l2p-synth

# Patched copy at L = 2
l2p-src: $(L2P_SRC)/done

$(L2P_SRC)/key: $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv) $(SDC_INPUTS) $(L2P_RTL_PATCHES) \
    $(L2P_TB_PATCHES) FORCE
	$(update_source_key)

$(L2P_SRC)/done: $(L2P_SRC)/key
	rm -rf $(L2P_SRC)/rtl $(L2P_SRC)/tb $(L2P_SRC)/constraints
	cp -r rtl tb constraints $(L2P_SRC)/
	for patch in $(L2P_RTL_PATCHES) $(L2P_TB_PATCHES); do patch -p1 -s -d $(L2P_SRC) < $$patch; done
	sed -i 's/^  parameter int LANES = 1$$/  parameter int LANES = 2/' $(L2P_SRC)/rtl/efi_slice.sv
	grep -qx '  parameter int LANES = 2' $(L2P_SRC)/rtl/efi_slice.sv || { echo "l2p: LANES default not set"; exit 1; }
	touch $@

# Stages of the revision
# The floorplan is Release 2.0's, read from its floorplan stage, so the derivative's synthesis and floorplan are
# brought up to date first. The stage settings are the derivative's and then the revision's own.
L2P_FLOORPLAN_REFERENCE := $(L2)/floorplan/$(DESIGN).def
L2P_MAKE := $(MAKE) --no-print-directory BUILD=$(L2P) NETLIST=$(L2P)/synth/$(DESIGN).v LANES=2 THREADS=$(L2_THREADS) \
  SYNTH_SOURCE=$(L2P_SRC) FLOW_SETTINGS=$(L2P_SETTINGS) SETTINGS_INHERITS=$(L2_SETTINGS) FLOORPLAN=$(L2_FLOORPLAN) \
  FLOORPLAN_REFERENCE=$(L2P_FLOORPLAN_REFERENCE) CTS_GATES=1 ECO_SCAN=1 FIGURE=doc/figures/$(DESIGN)_l2_power_placed.png \
  ROUTED_FIGURE=doc/figures/$(DESIGN)_l2_power_routed.png EQUIV_RTL=$(L2P_SRC)/rtl \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_l2_power.toml EARLY_OUT=build/signoff/early_l2_power \
  KIT_EXTRA_LEFS=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  KIT_EXTRA_GDS=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds IR_DESIGN=$(L2P_DESIGN)

.PHONY: $(addprefix l2p-,$(L2_STAGES)) l2p-reference

l2p-synth: $(L2P_SRC)/done
	@$(L2P_MAKE) synth

l2p-reference:
	@$(L2_MAKE) floorplan

$(addprefix l2p-,$(L2_STAGES)): l2p-%: l2p-synth l2p-reference
	@$(L2P_MAKE) $*

# Sign-off of the revision
.PHONY: l2p-layout l2p-own-checks l2p-grade-reports l2p-grade-excerpts
# The revision's own checks add the drop-in comparison with Release 2.0.
L2P_OWN_CHECKS = BUILD=$(L2P) OWN_CHECK_CONFIG=signoff/$(DESIGN)_l2_power.toml OWN_CHECK_DESIGN=$(L2P_DESIGN) \
  OWN_CHECKS_WORK=$(L2P)/own_checks OWN_CHECKS="$(OWN_CHECKS) dropin"

l2p-layout: l2p-finish

l2p-own-checks: l2p-layout
	@$(MAKE) --no-print-directory own-checks $(L2P_OWN_CHECKS)

L2P_GRADE = $(L2P_OWN_CHECKS) REPORT_DIR=$(L2P)/reports

l2p-grade-reports:
	@$(MAKE) --no-print-directory grade-reports $(L2P_GRADE)

l2p-grade-excerpts:
	@$(MAKE) --no-print-directory grade-excerpts $(L2P_GRADE) GRADE_PREFIX=grade_l2_power_

# Four-state bench of the revision's patched source
.PHONY: l2p-four-state

l2p-four-state: $(L2P_SRC)/done
	$(PYTHON) tests/four_state_bench.py --simulator '$(FOUR_STATE_BENCH_SIM)' --lanes 2 --probe \
	  --design $(L2P_DESIGN) --folder $(L2P)/four_state_bench
