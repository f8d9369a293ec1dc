# ECO 1: CLIP only from accumulated frames

ECO1 := build/$(DESIGN)_eco1
ECO1_SRC := $(ECO1)/src
ECO1_DESIGN := eco/design.json
ECO1_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco1-src

# Keep a key of content alone
# The patched copy and its synthesis follow the RTL, the bench and the patches, whatever the thread count.
define update_source_key
@mkdir -p $(@D)
@cat $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Patched copy of the RTL and the bench
eco1-src: $(ECO1_SRC)/done

$(ECO1_SRC)/key: $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv) $(SDC_INPUTS) $(ECO1_PATCHES) FORCE
	$(update_source_key)

$(ECO1_SRC)/done: $(ECO1_SRC)/key
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/constraints
	cp -r rtl tb constraints $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < eco/rtl.patch
	if [ -s eco/tb.patch ]; then patch -p1 -s -d $(ECO1_SRC) < eco/tb.patch; fi
	touch $@

# Reference netlist of the patched RTL, from the same synthesis script
.PHONY: eco1-synth

eco1-synth: $(ECO1)/synth/$(DESIGN).v

$(ECO1)/synth/key: $(ECO1_SRC)/key $(SYNTH_SCRIPT) FORCE
	$(update_source_key)

$(ECO1)/synth/$(DESIGN).v: $(ECO1)/synth/key $(ECO1_SRC)/done
	$(call synth_run_in,$(LANES),$(ECO1)/synth,$(ECO1_SRC))

# Layout ECO on the released routed database
# Three stages: the edit places the new gate and routes its nets globally, the routing stage routes them in detail
# around the held trunk and repairs timing only on a miss, and the finishing stage fills and writes the netlist.
# Each runs in a session of its own on the database of the stage before.
ECO1_START := $(FINAL)/$(DESIGN).odb

define run_eco1_stage
mkdir -p $(ECO1)/$(1)
ECO_START=$(ECO1_START) BUILD_DIR=$(ECO1) $(LAYOUT_TOOL) -no_init -exit -threads $(THREADS) eco/$(1).tcl 2>&1 \
  | tee $(ECO1)/$(1)/$(1).log
endef

.PHONY: eco1 eco1-edit eco1-route eco1-check-flow eco1-equiv

eco1: $(ECO1)/final/$(DESIGN).gds eco1-check-flow

eco1-edit: $(ECO1)/edit/$(DESIGN).odb

$(ECO1)/edit/key: $(FINAL)/key $(FLOW_LATE) eco/edit.tcl eco/rtl.patch flow/settings/cts.tcl FORCE
	$(update_key)

$(ECO1)/edit/$(DESIGN).odb: $(ECO1)/edit/key | $(FINAL)/$(DESIGN).gds
	$(call run_eco1_stage,edit)

eco1-route: $(ECO1)/route/$(DESIGN).odb

$(ECO1)/route/key: $(ECO1)/edit/key $(FLOW_LATE) eco/route.tcl flow/port_budgets.tcl flow/settings/cts.tcl \
    flow/settings/route.tcl flow/settings/eco.tcl FORCE
	$(update_key)

$(ECO1)/route/$(DESIGN).odb: $(ECO1)/route/key | $(ECO1)/edit/$(DESIGN).odb
	$(call run_eco1_stage,route)

$(ECO1)/final/key: $(ECO1)/route/key $(FLOW_COMMON) eco/finish.tcl flow/settings/finish.tcl scripts/stream_gds.py FORCE
	$(update_key)

$(ECO1)/final/$(DESIGN).odb: $(ECO1)/final/key | $(ECO1)/route/$(DESIGN).odb
	$(call run_eco1_stage,finish)

$(ECO1)/final/$(DESIGN).gds: $(ECO1)/final/$(DESIGN).odb
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def_path=$(ECO1)/final/$(DESIGN).def -rd lef_paths="$(KIT_LEFS)" \
	  -rd layer_map=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd gds_paths="$(KIT_GDS)" -rd out_path=$@ \
	  -rd top=$(DESIGN) -rd empty="fakeram*" 2>&1 | tee $(ECO1)/final/stream.log

# Router markers, final slack and unconstrained endpoints of the patched layout
eco1-check-flow: $(ECO1)/final/$(DESIGN).gds
	$(PYTHON) scripts/check_flow.py --build $(ECO1) --stage route --pending signoff/pending --design $(DESIGN)

# Equivalence of the patched layout's netlist to the patched RTL, with scan held off
# The stages of the patched synthesis guide the search. With those of the released one, the proof had not ended
# after 20 minutes.
eco1-equiv: $(ECO1)/final/$(DESIGN).gds $(ECO1)/synth/$(DESIGN).v
	$(call equiv_run,$(ECO1)/final/$(DESIGN).v,$(ECO1)/synth/stages,$(ECO1)/equiv,$(ECO1_SRC)/rtl)

# Sign-off of the patched layout
# make signoff runs this configuration and the own checks on the patched layout after the released one's.
ECO1_SIGNOFF_INPUTS := $(ECO1)/final/$(DESIGN).gds $(ECO1)/synth/$(DESIGN).v $(ECO1_SRC)/done
ECO1_OWN_CHECKS := OWN_CHECK_DEF=$(ECO1)/final/$(DESIGN).def REPORT_DIR=$(ECO1)/reports \
  OWN_CHECK_CONFIG=signoff/$(DESIGN)_eco1.toml OWN_CHECK_DESIGN=$(ECO1_DESIGN) OWN_CHECKS_WORK=$(ECO1)/own_checks

.PHONY: eco1-own-checks eco1-grade-reports eco1-grade-excerpts

eco1-own-checks: $(ECO1_SIGNOFF_INPUTS)
	@$(MAKE) --no-print-directory own-checks $(ECO1_OWN_CHECKS)

eco1-grade-reports: $(ECO1_SIGNOFF_INPUTS)
	@$(MAKE) --no-print-directory grade-reports $(ECO1_OWN_CHECKS)

eco1-grade-excerpts:
	@$(MAKE) --no-print-directory grade-excerpts $(ECO1_OWN_CHECKS)

# Four-state bench of the patched design at both sizes
.PHONY: eco1-four-state

eco1-four-state: $(ECO1_SRC)/done
	@status=0; for lanes in 1 2; do \
	  $(PYTHON) tests/four_state_bench.py --simulator '$(FOUR_STATE_BENCH_SIM)' --lanes $$lanes --probe \
	    --design $(ECO1_DESIGN) --folder $(ECO1)/four_state_bench || status=1; \
	done; exit $$status

# Checks of the ECO in continuous integration
# The patch is applied to the layout that CI has just built, and its router markers, slack and equivalence to
# the patched RTL are checked, with the patched bench at both sizes in both simulators. Mutants and coverage of
# the patched RTL run in its sign-off.
.PHONY: eco1-ci eco1-function eco1-bench

eco1-ci: eco1 eco1-equiv eco1-bench eco1-four-state

eco1-function: $(ECO1_SRC)/done
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,mutants,coverage --out build/signoff/eco1_function

eco1-bench: $(ECO1_SRC)/done
	$(PYTHON) tests/run_bench.py --design $(ECO1_DESIGN) --folder $(ECO1)/bench --lanes 1 --jobs 4
	$(PYTHON) tests/run_bench.py --design $(ECO1_DESIGN) --folder $(ECO1)/bench --lanes 2 --jobs 4

# Picture of the patched region, with the new gates and the rerouted nets highlighted
ECO1_FIGURE := doc/figures/$(DESIGN)_eco1.png

.PHONY: eco1-picture

eco1-picture: $(ECO1_FIGURE)

$(ECO1_FIGURE): $(ECO1)/final/key scripts/eco1_picture.tcl | $(ECO1)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FIGURE=$@ ROUTED_DEF=$(ECO1)/final/$(DESIGN).def \
	  ECO_NETS="$$(tr '\n' ' ' < $(ECO1)/edit/touched.txt)" openroad -no_init -no_splash -gui scripts/eco1_picture.tcl
