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

# Workload activity
# The workload run writes the switching activity of the design's nets in SAIF, from the workload's start on, given
# in ticks of 1 ps.
ACTIVITY_SIM := $(SIM_TOOL) sim --seed 1 --threads 4 -f {files} --top {top}
ACTIVITY_OPTIONS := --activity {saif} --activity-scope {scope} --activity-from {from_ps}
