# Spare cells and metal revision of the derivative (Release 2.2)

L2S := build/$(DESIGN)_l2_spare
L2S_SRC := $(L2S)/src
L2S_DESIGN := l2_spare/design.json
L2S_SETTINGS := flow/settings/l2_spare

# Patches on the copy
# Those of Release 2.1, then the REVISION register. The bench's patch checks REVISION and moves the register
# test's unmapped probe to the next free word.
L2S_RTL_PATCHES := $(L2P_RTL_PATCHES) l2_spare/rtl.patch
L2S_TB_PATCHES := $(L2P_TB_PATCHES) l2_spare/tb.patch

.PHONY: l2s-src l2s-synth

# Patched copy at L = 2
l2s-src: $(L2S_SRC)/done

$(L2S_SRC)/key: $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv) $(SDC_INPUTS) $(L2S_RTL_PATCHES) \
    $(L2S_TB_PATCHES) FORCE
	$(update_source_key)

$(L2S_SRC)/done: $(L2S_SRC)/key
	rm -rf $(L2S_SRC)/rtl $(L2S_SRC)/tb $(L2S_SRC)/constraints
	cp -r rtl tb constraints $(L2S_SRC)/
	for patch in $(L2S_RTL_PATCHES) $(L2S_TB_PATCHES); do patch -p1 -s -d $(L2S_SRC) < $$patch; done
	sed -i 's/^  parameter int LANES = 1$$/  parameter int LANES = 2/' $(L2S_SRC)/rtl/efi_slice.sv
	grep -qx '  parameter int LANES = 2' $(L2S_SRC)/rtl/efi_slice.sv || { echo "l2s: LANES default not set"; exit 1; }
	touch $@

# Stages of the revision
# The floorplan is Release 2.0's, as for Release 2.1. The stage settings are the derivative's, then those of
# Release 2.1, then the revision's own, and the spare clusters are placed with the power grid. Its constraints
# bound the reset assertion (RESET_OUTPUT_BOUND).
L2S_MAKE := $(MAKE) --no-print-directory BUILD=$(L2S) NETLIST=$(L2S)/synth/$(DESIGN).v LANES=2 THREADS=$(L2_THREADS) \
  RESET_OUTPUT_BOUND=1 \
  SYNTH_SOURCE=$(L2S_SRC) FLOW_SETTINGS=$(L2S_SETTINGS) SETTINGS_INHERITS="$(L2_SETTINGS) $(L2P_SETTINGS)" \
  FLOORPLAN=$(L2_FLOORPLAN) FLOORPLAN_REFERENCE=$(L2P_FLOORPLAN_REFERENCE) CTS_GATES=1 ECO_SCAN=1 SPARES=1 \
  FIGURE=doc/figures/$(DESIGN)_l2_spare_placed.png ROUTED_FIGURE=doc/figures/$(DESIGN)_l2_spare_routed.png \
  EQUIV_RTL=$(L2S_SRC)/rtl SIGNOFF_CONFIG=signoff/$(DESIGN)_l2_spare.toml EARLY_OUT=build/signoff/early_l2_spare \
  KIT_EXTRA_LEFS=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  KIT_EXTRA_GDS=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds IR_DESIGN=$(L2S_DESIGN)

.PHONY: $(addprefix l2s-,$(L2_STAGES))

l2s-synth: $(L2S_SRC)/done
	@$(L2S_MAKE) synth

$(addprefix l2s-,$(L2_STAGES)): l2s-%: l2s-synth l2p-reference
	@$(L2S_MAKE) $*

# Sign-off of the revision
.PHONY: l2s-layout l2s-own-checks l2s-grade-reports l2s-grade-excerpts
# The revision's own checks add the drop-in comparison with Release 2.0 and the spare cells, and judge ctrl_clk
# insertion and aged setup at the margins that every metal revision must keep.
L2S_OWN_CHECKS = BUILD=$(L2S) RESET_OUTPUT_BOUND=1 OWN_CHECK_CONFIG=signoff/$(DESIGN)_l2_spare.toml OWN_CHECK_DESIGN=$(L2S_DESIGN) \
  OWN_CHECKS_WORK=$(L2S)/own_checks OWN_CHECKS="$(OWN_CHECKS) dropin spares" \
  CLOCK_LATENCY_CAPS="--insertion-limit ctrl_clk=440" AGED_SETUP_MARGIN="--setup-margin-ps 5"

l2s-layout: l2s-finish

l2s-own-checks: l2s-layout
	@$(MAKE) --no-print-directory own-checks $(L2S_OWN_CHECKS)

# The spare check on the final layout, on a copy without one cluster and on one without one revision tie cell
# The first must pass and the other two fail.
.PHONY: l2s-spares-bad-inputs

l2s-spares-bad-inputs:
	$(PYTHON) tests/unit/spares/run.py --given-only --def $(L2S)/final/$(DESIGN).def --chains $(L2S)/scan/chains.txt

L2S_GRADE = $(L2S_OWN_CHECKS) REPORT_DIR=$(L2S)/reports

l2s-grade-reports:
	@$(MAKE) --no-print-directory grade-reports $(L2S_GRADE)

l2s-grade-excerpts:
	@$(MAKE) --no-print-directory grade-excerpts $(L2S_GRADE) GRADE_PREFIX=grade_l2_spare_

# Lock, design description, bench, mutants and coverage of the revision in sign-off
.PHONY: l2s-function

l2s-function: $(L2S_SRC)/done
	signoff run signoff/$(DESIGN)_l2_spare.toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/function_l2_spare

# The revision's patched bench in the two-state simulator, as sign-off runs it
.PHONY: l2s-bench

l2s-bench: $(L2S_SRC)/done
	$(PYTHON) tests/run_bench.py --design $(L2S_DESIGN) --folder $(L2S)/bench --lanes 2 --jobs 4

# Four-state bench of the revision's patched source
.PHONY: l2s-four-state

l2s-four-state: $(L2S_SRC)/done
	$(PYTHON) tests/four_state_bench.py --simulator '$(FOUR_STATE_BENCH_SIM)' --lanes 2 --probe \
	  --design $(L2S_DESIGN) --folder $(L2S)/four_state_bench

# The revision's bench on a routed netlist with the layout's delays
# L2S_SDF_LAYOUT names the layout folder, L2S_SDF_CORNER the corner (SS takes the slow delays, FF the fast ones),
# L2S_SDF_TESTS the bench's tests and L2S_SDF_PLUSARGS the plusargs of every run, by default the reset check one
# core cycle after rst_n falls, the bound of the constraints. No layout is built here.
.PHONY: l2s-sdf-bench
L2S_SDF_LAYOUT ?= $(L2S)
L2S_SDF_CORNER ?= SS
L2S_SDF_TESTS ?= crossing,registers
L2S_SDF_PLUSARGS ?= +reset_close_ns=0.714
L2S_SDF_JOBS ?= 2

l2s-sdf-bench: $(L2S_SRC)/done
	$(PYTHON) tests/timed_bench.py --layout $(L2S_SDF_LAYOUT) --design $(L2S_DESIGN) --corner $(L2S_SDF_CORNER) \
	  --tests $(L2S_SDF_TESTS) --plusargs '$(L2S_SDF_PLUSARGS)' --simulator '$(TIMED_BENCH_SIM)' \
	  --summary '$(TIMED_BENCH_SUMMARY)' --folder $(L2S)/sdf_bench --jobs $(L2S_SDF_JOBS) --threads 4

# The same bench with the SDF on the shell above the netlist, whose instances it does not name
# Every run must fail its annotation check.
.PHONY: l2s-sdf-bench-bad-input

l2s-sdf-bench-bad-input: $(L2S_SRC)/done
	$(PYTHON) tests/timed_bench.py --layout $(L2S_SDF_LAYOUT) --design $(L2S_DESIGN) --corner $(L2S_SDF_CORNER) \
	  --tests registers --simulator '$(TIMED_BENCH_SIM)' --summary '$(TIMED_BENCH_SUMMARY)' \
	  --folder $(L2S)/sdf_bench --selftest
