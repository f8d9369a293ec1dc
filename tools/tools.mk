# Tool invocations

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis
# $(call synth_run,LANES,OUT_DIR) writes OUT_DIR/efi_slice.v with its reports and log, and a copy of the
# constraints that it was built with in OUT_DIR/constraints. A third argument of 1 keeps the unit boundaries.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS ?= 4
SYNTH_INPUTS := $(SYNTH_SCRIPT) $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) constraints/grade.tcl

define synth_run
mkdir -p $(2)
$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(SYNTH_THREADS) $(or $(3),0) > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }
grep -E '^Note: \[FLOW-04[026]\]' $(2)/synth.log | cut -c1-160 || true
echo "$$(grep -c '^Warning' $(2)/synth.log) warnings in $(2)/synth.log"
rm -rf $(2)/constraints
cp -r constraints $(2)/constraints
endef

# $(call synth_run_in,LANES,OUT_DIR,SOURCE_DIR) synthesizes the rtl/ and constraints/ folders of SOURCE_DIR, such
# as a patched copy, with the same script.
define synth_run_in
mkdir -p $(2)
cd $(3) && $(SYNTH_TOOL) $(abspath $(SYNTH_SCRIPT)) $(1) $(abspath $(2)) $(SYNTH_THREADS) 0 \
  > $(abspath $(2))/synth.log 2>&1 || { tail -40 $(abspath $(2))/synth.log; exit 1; }
echo "$$(grep -c '^Warning' $(2)/synth.log) warnings in $(2)/synth.log"
endef

# Trial synthesis at both sizes
.PHONY: synth-trial synth-units
synth-trial:
	$(call synth_run,1,build/efi_slice/trial/lanes1)
	$(call synth_run,2,build/efi_slice/trial/lanes2)

# Cell counts by unit, from runs that keep the unit boundaries
synth-units:
	$(call synth_run,1,build/efi_slice/trial/units1,1)
	$(call synth_run,2,build/efi_slice/trial/units2,1)

# Four-state simulation
# A command that runs a testbench from unknown register contents and exits non-zero on an error. The caller
# replaces {files} with a file list and {top} with the testbench module.
FOUR_STATE_SIM := $(SIM_TOOL) sim --seed 1 -f {files} --top {top}

# Four-state bench
# The same command pinned to one simulation thread and two build threads, for the testbench's plusargs sets.
FOUR_STATE_BENCH_SIM := $(SIM_TOOL) sim --seed 1 --threads 1 --build-threads 2 -f {files} --top {top}

# Timed gate-level bench
# A routed netlist with the layout's SDF, from unknown register contents. The caller replaces {files} and {top} as
# above, {delays} with min or max, {scope} with the netlist's instance, {sdf} with the SDF file, {macros} with the
# modules that are timed at their pins, and {violations} with the timing-check report that the run writes.
TIMED_BENCH_SIM := $(SIM_TOOL) sim --seed 1 --threads 1 --build-threads 2 -f {files} --top {top} \
  -sdf {delays}:{scope}={sdf} -sdf_macro {macros} -sdf_port_wires -tchk_report {violations}

# A run's annotation counts and timing-check violations, from its log and report
TIMED_BENCH_SUMMARY := $(PYTHON) tools/timed_bench_summary.py

.PHONY: bench-four-state
bench-four-state:
	$(PYTHON) tests/four_state_bench.py --simulator '$(FOUR_STATE_BENCH_SIM)' --lanes $(LANES) --probe \
		--folder $(or $(FOUR_STATE_FOLDER),build/four_state_bench)

# Equivalence
# $(call equiv_run,NETLIST,STAGES_DIR,WORK_DIR) proves the netlist equal to the RTL at LANES, with scan held off
# and the scan outputs taken off both sides. The synthesis stages guide the search.
# A fourth argument names another RTL folder, such as a patched copy.
define equiv_run
tools/equiv.sh $(1) $(2) $(3) $(LANES) $(THREADS) $(4)
endef

# Wrong inputs of the equivalence proof
# Each is a netlist that exists now, or a copy of one with a gate swapped, and its proof must end in a difference
# (eqcheck exit 1). No layout is built here, so a missing netlist stops the target. The L = 2 input is taken from
# the routed netlist once it exists, and from the synthesized one until then.
EQUIV_BAD_THREADS ?= 4
EQUIV_BAD_ECO1 := build/efi_slice_eco1
EQUIV_BAD_L2 := build/efi_slice_l2
EQUIV_BAD_L2_NETLIST = $(firstword $(wildcard $(EQUIV_BAD_L2)/final/efi_slice.v) $(EQUIV_BAD_L2)/synth/efi_slice.v)
EQUIV_BAD_NEEDS = build/efi_slice/final/efi_slice.v $(EQUIV_BAD_ECO1)/final/efi_slice.v \
  $(EQUIV_BAD_ECO1)/synth/efi_slice.v $(EQUIV_BAD_ECO1)/synth/stages $(EQUIV_BAD_ECO1)/src/rtl \
  $(EQUIV_BAD_L2_NETLIST) $(EQUIV_BAD_L2)/synth/efi_slice.v $(EQUIV_BAD_L2)/synth/stages $(EQUIV_BAD_L2)/src/rtl

# $(call equiv_bad_run,NAME,NETLIST,STAGES_DIR,WORK_DIR,LANES,RTL_DIR)
define equiv_bad_run
@mkdir -p $(4)
@echo "equiv-bad-inputs: proving $(1)"
@start=$$(date +%s); status=0; \
  tools/equiv.sh $(2) $(3) $(4) $(5) $(EQUIV_BAD_THREADS) $(6) > $(4)/equiv.out 2>&1 || status=$$?; \
  cat $(4)/equiv.out; seconds=$$(( $$(date +%s) - start )); \
  if [ $$status -eq 1 ] && grep -q '^equiv: FAIL (eqcheck exit 1' $(4)/equiv.out; then \
    echo "equiv-bad-inputs: $(1) ended NOT-EQUIVALENT after $$seconds s"; \
  else \
    echo "equiv-bad-inputs: $(1) did not end NOT-EQUIVALENT (equiv.sh exit $$status after $$seconds s)"; exit 1; \
  fi
endef

.PHONY: equiv-bad-inputs
equiv-bad-inputs:
	@missing=0; for file in $(EQUIV_BAD_NEEDS); do \
	  [ -e $$file ] || { echo "equiv-bad-inputs: missing $$file"; missing=1; }; \
	done; [ $$missing -eq 0 ] || { echo "equiv-bad-inputs: build these first, this target builds no layout"; exit 1; }

	@# Swap the clip gate of ECO 1, and a gate of the clip logic at L = 2 that the layout keeps by name
	@mkdir -p $(EQUIV_BAD_ECO1)/equiv_bad_inputs $(EQUIV_BAD_L2)/equiv_bad_inputs
	python3 scripts/mutate_netlist.py $(EQUIV_BAD_ECO1)/final/efi_slice.v \
	  $(EQUIV_BAD_ECO1)/equiv_bad_inputs/clip_gate_or.v --cell eco1_clip_gate --master OR2x2_ASAP7_75t_L --was AND2
	python3 scripts/mutate_netlist.py $(EQUIV_BAD_L2_NETLIST) \
	  $(EQUIV_BAD_L2)/equiv_bad_inputs/clip_or.v --cell _173818_ --master OR2x2_ASAP7_75t_L --was AND2

	@# Prove each against its RTL
	$(call equiv_bad_run,the released netlist against the patched RTL,build/efi_slice/final/efi_slice.v,$(EQUIV_BAD_ECO1)/synth/stages,$(EQUIV_BAD_ECO1)/equiv_bad_release,1,$(EQUIV_BAD_ECO1)/src/rtl)
	$(call equiv_bad_run,the ECO 1 netlist with eco1_clip_gate an OR2,$(EQUIV_BAD_ECO1)/equiv_bad_inputs/clip_gate_or.v,$(EQUIV_BAD_ECO1)/synth/stages,$(EQUIV_BAD_ECO1)/equiv_bad_clip_gate,1,$(EQUIV_BAD_ECO1)/src/rtl)
	$(call equiv_bad_run,the L = 2 netlist with _173818_ an OR2,$(EQUIV_BAD_L2)/equiv_bad_inputs/clip_or.v,$(EQUIV_BAD_L2)/synth/stages,$(EQUIV_BAD_L2)/equiv_bad_clip,2,$(EQUIV_BAD_L2)/src/rtl)

# Workload activity
# The workload run writes the switching activity of the design's nets in SAIF, from the workload's start on, given
# in ticks of 1 ps.
ACTIVITY_SIM := $(SIM_TOOL) sim --seed 1 --threads 4 -f {files} --top {top}
ACTIVITY_OPTIONS := --activity {saif} --activity-scope {scope} --activity-from {from_ps}
