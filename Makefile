# E-field imaging slice

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := efi_slice
LANES ?= 1
BUILD ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

# Results repeat only at a fixed thread count
THREADS ?= 8

# Outline in flow/settings/floorplan.tcl: empty for floorplan a, b or bands for the trials
FLOORPLAN ?=

include tools/tools.mk

NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SDC ?= constraints/func.sdc
SDC_INPUTS := $(wildcard constraints/*.sdc constraints/*.tcl)
FIGURE := doc/figures/$(DESIGN)_placed.png

# A derivative's own stage settings, read after those in flow/settings
# SETTINGS_INHERITS names the folders whose files the own ones read first, so that their stage keys follow them.
FLOW_SETTINGS ?=
SETTINGS_INHERITS ?=
own_settings = $(if $(FLOW_SETTINGS),$(wildcard $(foreach folder,$(SETTINGS_INHERITS) $(FLOW_SETTINGS),\
  $(patsubst %,$(folder)/%.tcl,$(1)))))

export DESIGN THREADS PLATFORM_DIR NETLIST FLOORPLAN FLOW_SETTINGS
export BUILD_DIR := $(BUILD)
export SDC_FILES := $(SDC)

# A release that bounds the reset assertion in its constraints sets this to 1
ifdef RESET_OUTPUT_BOUND
export RESET_OUTPUT_BOUND
endif

.PHONY: flow synth floorplan power scan place check-floorplan check-flow picture clean FORCE

flow: finish check-floorplan check-flow

# Stage keys
# A key is rewritten only when the content of the stage's inputs changes, so a stage reruns on a changed
# input and never on a touched one. Each key takes in the key of the stage before.
define update_key
@mkdir -p $(@D)
@{ echo "$(LAYOUT_TOOL) $(THREADS) $(LANES)$(if $(FLOORPLAN), $(FLOORPLAN))"; cat $(filter-out FORCE,$^); } \
  | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

define run_stage
$(LAYOUT_TOOL) -no_init -exit -threads $(THREADS) flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1)/$(1).log
endef

# $(call run_stage_script,STAGE,SCRIPT) runs another script for a stage, or after it on its database
define run_stage_script
$(LAYOUT_TOOL) -no_init -exit -threads $(THREADS) flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/$(2).log
endef

FLOW_COMMON := flow/common.tcl flow/settings/kit.tcl $(call own_settings,kit)

# Synthesis
synth: $(NETLIST)

# SYNTH_SOURCE names a folder with its own rtl/ and constraints/, such as a derivative's patched copy.
SYNTH_SOURCE ?=

$(BUILD)/synth/key: $(if $(SYNTH_SOURCE),$(SYNTH_SOURCE)/key $(SYNTH_SCRIPT),$(SYNTH_INPUTS)) FORCE
	$(update_key)

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/key $(if $(SYNTH_SOURCE),$(SYNTH_SOURCE)/done)
	$(if $(SYNTH_SOURCE),$(call synth_run_in,$(LANES),$(BUILD)/synth,$(SYNTH_SOURCE)),$(call synth_run,$(LANES),$(BUILD)/synth))

# Floorplan
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

# FLOORPLAN_REFERENCE names an earlier layout's floorplan DEF, whose outline, pins and macros a revision keeps.
FLOORPLAN_REFERENCE ?=
FLOORPLAN_REUSE := $(if $(FLOORPLAN_REFERENCE),flow/floorplan_reuse.tcl $(FLOORPLAN_REFERENCE))
export FLOORPLAN_REFERENCE

$(BUILD)/floorplan/key: $(NETLIST) $(SDC_INPUTS) $(FLOW_COMMON) flow/floorplan.tcl flow/floorplan_bands.tcl \
    flow/floorplan_columns.tcl flow/settings/floorplan.tcl $(call own_settings,floorplan) $(FLOORPLAN_REUSE) FORCE
	$(update_key)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/key
	$(if $(FLOORPLAN_REFERENCE),$(call run_stage_script,floorplan,floorplan_reuse),$(call run_stage,floorplan))

# Power grid
power: $(BUILD)/power/$(DESIGN).odb

# SPARES=1 places the spare clusters and the revision tie cells on the grid.
SPARES ?=
SPARE_SCRIPT := $(if $(SPARES),flow/spares.tcl flow/settings/spares.tcl $(call own_settings,spares))

$(BUILD)/power/key: $(BUILD)/floorplan/key $(FLOW_COMMON) flow/power.tcl flow/settings/power.tcl \
    $(call own_settings,power) $(SPARE_SCRIPT) FORCE
	$(update_key)

$(BUILD)/power/$(DESIGN).odb: $(BUILD)/power/key | $(BUILD)/floorplan/$(DESIGN).odb
	$(call run_stage,power)
	$(if $(SPARES),$(call run_stage_script,power,spares))

# Scan
scan: $(BUILD)/scan/$(DESIGN).odb

$(BUILD)/scan/key: $(BUILD)/power/key $(FLOW_COMMON) flow/scan.tcl flow/settings/scan.tcl \
    $(call own_settings,scan) FORCE
	$(update_key)

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/key | $(BUILD)/power/$(DESIGN).odb
	$(call run_stage,scan)

# Placement
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/place/key: $(BUILD)/scan/key $(FLOW_COMMON) flow/place.tcl flow/settings/place.tcl \
    $(call own_settings,place) FORCE
	$(update_key)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/key | $(BUILD)/scan/$(DESIGN).odb
	$(call run_stage,place)

# Clock tree
.PHONY: cts route eco finish routed-picture

FLOW_LATE := $(FLOW_COMMON) flow/timing.tcl flow/settings/corners.tcl $(call own_settings,corners)

cts: $(BUILD)/cts/$(DESIGN).odb

# CTS_GATES=1 moves the macros' clock gates to their taps after the tree is built.
CTS_GATES ?=
CTS_GATE_SCRIPT := $(if $(CTS_GATES),flow/cts_gates.tcl)

$(BUILD)/cts/key: $(BUILD)/place/key $(FLOW_LATE) flow/cts.tcl flow/settings/cts.tcl \
    $(call own_settings,cts) $(CTS_GATE_SCRIPT) FORCE
	$(update_key)

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/key | $(BUILD)/place/$(DESIGN).odb
	$(call run_stage,cts)
	$(if $(CTS_GATES),$(call run_stage_script,cts,cts_gates))

# Routing
route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/route/key: $(BUILD)/cts/key $(FLOW_LATE) flow/route.tcl flow/settings/cts.tcl flow/settings/route.tcl \
    $(call own_settings,cts route) FORCE
	$(update_key)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/key | $(BUILD)/cts/$(DESIGN).odb
	$(call run_stage,route)

# Global routing alone, with the bus wire and the accumulate loop measured, for floorplan trials
.PHONY: global-route

global-route: $(BUILD)/global_route/$(DESIGN).odb

$(BUILD)/global_route/key: $(BUILD)/cts/key $(FLOW_LATE) flow/global_route.tcl flow/settings/cts.tcl \
    flow/settings/route.tcl $(call own_settings,cts route) FORCE
	$(update_key)

$(BUILD)/global_route/$(DESIGN).odb: $(BUILD)/global_route/key | $(BUILD)/cts/$(DESIGN).odb
	$(call run_stage,global_route)

# Clock slew on the routed wires
# The stage runs between routing and the routed repair of every layout. Each round runs in a session of its own,
# while the last one asks for another. CLOCK_SLEW= (empty) leaves it out, as the released layouts of Releases 1.0
# to 2.1 were built.
CLOCK_SLEW ?= 1
ECO_SOURCE := $(if $(CLOCK_SLEW),clock_slew,route)
export ECO_SOURCE

.PHONY: clock-slew
clock-slew: $(BUILD)/clock_slew/$(DESIGN).odb

$(BUILD)/clock_slew/key: $(BUILD)/route/key $(FLOW_LATE) flow/clock_slew.tcl flow/clock_slew_pins.py \
    scripts/timing_runs.py scripts/checks_common.py scripts/extract_parasitics.tcl scripts/via_resistance.tcl \
    scripts/clock_timing.tcl scripts/read_layout.tcl $(SDC_INPUTS) flow/settings/cts.tcl \
    flow/settings/route.tcl flow/settings/eco.tcl $(call own_settings,cts route eco) FORCE
	$(update_key)

$(BUILD)/clock_slew/$(DESIGN).odb: $(BUILD)/clock_slew/key | $(BUILD)/route/$(DESIGN).odb
	rm -rf $(addprefix $(BUILD)/clock_slew/,rounds timing slacks.txt clocks.txt)
	for round in 1 2 3 4 5 6; do \
	  layout=$(BUILD)/$$(if [ $$round = 1 ]; then echo route; else echo clock_slew; fi)/$(DESIGN).def; \
	  OWN_CHECKS_WORK=$(BUILD)/clock_slew/timing PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) flow/clock_slew_pins.py \
	    --def $$layout --out $(BUILD)/clock_slew/rounds/pins_$$round.txt; \
	  ECO_CLOCK_ROUND=$$round $(LAYOUT_TOOL) -no_init -exit -threads $(THREADS) flow/clock_slew.tcl 2>&1 \
	    | tee $(BUILD)/clock_slew/clock_slew_$$round.log; \
	  test -f $(BUILD)/clock_slew/rounds/round_$$round.txt \
	    || { echo "clock_slew: round $$round wrote no outcome"; exit 1; }; \
	  grep -qx 'again 1' $(BUILD)/clock_slew/rounds/round_$$round.txt || break; \
	done

# Routed repair
eco: $(BUILD)/eco/$(DESIGN).odb

# ECO_SCAN=1 repairs the scan_en tree again on the routed wires.
ECO_SCAN ?=
ECO_SCAN_SCRIPT := $(if $(ECO_SCAN),flow/eco_scan.tcl)

$(BUILD)/eco/key: $(BUILD)/$(ECO_SOURCE)/key $(FLOW_LATE) flow/eco.tcl flow/port_budgets.tcl flow/settings/cts.tcl \
    flow/settings/route.tcl flow/settings/eco.tcl $(call own_settings,cts route eco) $(ECO_SCAN_SCRIPT) FORCE
	$(update_key)

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/key | $(BUILD)/$(ECO_SOURCE)/$(DESIGN).odb
	$(call run_stage,eco)
	$(if $(ECO_SCAN),$(call run_stage_script,eco,eco_scan))

# Finishing
# The stage writes the filled layout and the netlist, and KLayout streams the GDS with the kit's cells.
KLAYOUT ?= klayout
FINAL := $(BUILD)/final
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x64.lef fakeram_256x128.lef fakeram7_256x256.lef) $(KIT_EXTRA_LEFS)
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(KIT_EXTRA_GDS)

finish: $(FINAL)/$(DESIGN).gds

$(FINAL)/key: $(BUILD)/eco/key $(FLOW_LATE) flow/finish.tcl flow/settings/finish.tcl scripts/stream_gds.py \
    $(call own_settings,finish) FORCE
	$(update_key)

$(FINAL)/$(DESIGN).odb: $(FINAL)/key | $(BUILD)/eco/$(DESIGN).odb
	@mkdir -p $(BUILD)/finish
	$(call run_stage,finish)

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).odb
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def_path=$(FINAL)/$(DESIGN).def -rd lef_paths="$(KIT_LEFS)" \
	  -rd layer_map=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd gds_paths="$(KIT_GDS)" -rd out_path=$@ \
	  -rd top=$(DESIGN) -rd empty="fakeram*" 2>&1 | tee $(FINAL)/stream.log

# Equivalence of the final netlist to the RTL, with scan held off
# EQUIV_RTL names the RTL of a patched copy.
.PHONY: equiv
EQUIV_RTL ?=

equiv: $(FINAL)/$(DESIGN).gds
	$(call equiv_run,$(FINAL)/$(DESIGN).v,$(BUILD)/synth/stages,$(BUILD)/equiv,$(EQUIV_RTL))

# Picture of the routed layout
ROUTED_FIGURE := doc/figures/$(DESIGN)_routed.png

routed-picture: $(ROUTED_FIGURE)

$(ROUTED_FIGURE): $(FINAL)/key scripts/routed_picture.tcl | $(FINAL)/$(DESIGN).gds
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FIGURE=$@ ROUTED_DEF=$(FINAL)/$(DESIGN).def \
	  openroad -no_init -no_splash -gui scripts/routed_picture.tcl

# Drop at placement with the workload's activity
# The workload runs on the placed netlist, and the drop is solved from the bump pads at the typical corner.
.PHONY: place-ir
IR_DESIGN ?= design.json

place-ir: $(BUILD)/place/$(DESIGN).odb
	$(PYTHON) scripts/workload_activity.py --def $(BUILD)/place/$(DESIGN).def --design $(IR_DESIGN) \
	  --simulator '$(ACTIVITY_SIM)' --activity-options '$(ACTIVITY_OPTIONS)' --folder $(BUILD)/place_ir
	IR_CORNER=TT IR_SCOPE=efi_slice_tb/dut IR_ACTIVITY=$(BUILD)/place_ir/workload.saif \
	  $(LAYOUT_TOOL) -no_init -exit -threads $(THREADS) flow/place_ir.tcl 2>&1 | tee $(BUILD)/place_ir/place_ir.log

# The same estimate on the clock tree stage, with the tree buffers placed, from the placed netlist's activity
.PHONY: cts-ir

cts-ir: place-ir $(BUILD)/cts/$(DESIGN).odb
	@mkdir -p $(BUILD)/cts_ir
	IR_STAGE=cts IR_CORNER=TT IR_SCOPE=efi_slice_tb/dut IR_ACTIVITY=$(BUILD)/place_ir/workload.saif \
	  $(LAYOUT_TOOL) -no_init -exit -threads $(THREADS) flow/place_ir.tcl 2>&1 | tee $(BUILD)/cts_ir/cts_ir.log

# Floorplan and scan targets
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	$(PYTHON) scripts/check_floorplan.py --placed $(BUILD)/place/$(DESIGN).def \
	  --floorplan $(BUILD)/floorplan/$(DESIGN).def --settings flow/settings $(SETTINGS_INHERITS) $(FLOW_SETTINGS) \
	  --kit $(PLATFORM_DIR) $(if $(FLOORPLAN_REFERENCE),--reference $(FLOORPLAN_REFERENCE))

# Router markers, final slack and unconstrained endpoints, against signoff/pending
check-flow: $(FINAL)/$(DESIGN).gds
	$(PYTHON) scripts/check_flow.py --build $(BUILD) --pending signoff/pending --design $(DESIGN)

# Picture of the placed layout
picture: $(FIGURE)

$(FIGURE): $(BUILD)/place/key scripts/layout_picture.tcl | $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FIGURE=$@ PLACED_DEF=$(BUILD)/place/$(DESIGN).def \
	  openroad -no_init -no_splash -gui scripts/layout_picture.tcl

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan power scan place cts route clock_slew eco finish final)

# Checks of the model, the units and the whole slice
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
OTHER_LANES := $(if $(filter 1,$(LANES)),2,1)

.PHONY: ci model-check unit-tests function bench-other-lanes layouts early

# CI builds Release 2.2, the derivative to integrate, in place of Releases 2.0 and 2.1, whose layouts and
# equivalence proofs make signoff builds.
ci: model-check unit-tests function l2s-function bench-other-lanes layouts equiv early l2s-equiv l2s-early eco1-ci

# The layouts at L = 1 and of Release 2.2 side by side, each at its own thread count
layouts:
	$(MAKE) --no-print-directory -j2 --output-sync=target flow l2s-flow

model-check:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/generate.py --check

unit-tests:
	$(PYTHON) tests/unit/fft/run.py
	$(PYTHON) tests/unit/ct/run.py
	$(PYTHON) tests/unit/correction/run.py
	$(PYTHON) tests/unit/ctrl/run.py
	$(PYTHON) tests/unit/ingest/run.py
	$(PYTHON) tests/unit/gds_readback/run.py
	$(PYTHON) tests/unit/handoff_check/run.py
	$(PYTHON) tests/unit/dropin/run.py
	$(PYTHON) tests/unit/drop_map/run.py
	$(PYTHON) tests/unit/spares/run.py
	$(MAKE) -C tests/unit/stokes

# Lock, design description, bench, mutants and coverage of Release 1.0 in sign-off
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# The bench at the size that sign-off does not build
bench-other-lanes:
	$(PYTHON) tests/run_bench.py --lanes $(OTHER_LANES)

# Constraints and taps of the placed layout
EARLY_OUT ?= build/signoff/early

early: $(BUILD)/place/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def --out $(EARLY_OUT)

# First functional ECO
include eco/eco1.mk

# Full-rate derivative
include l2/l2.mk

# Drop and power recovery of the derivative
include l2_power/l2_power.mk

# Spare cells and metal revision of the derivative
include l2_spare/l2_spare.mk

# Metal-only change of Release 2.2
include metal/metal.mk

# Hand-off views: GDS, abstract, netlist, timing views and parasitics at each corner, constraints
# Each corner's views come from a layout session of their own, and the timer resolves each mode's constraints
# at each corner. HANDOFF_THREADS sets their threads and leaves the stage keys, which hold THREADS, alone.
# HANDOFF_RELEASE picks the layout: 1.1 (ECO 1, the default), 1.0, 2.0 (the derivative at L = 2), 2.1 (the
# derivative after drop and power recovery) or 2.2 (with spare cells and the metal revision).
HANDOFF_RELEASE ?= 1.1
ifeq ($(HANDOFF_RELEASE),2.2)
HANDOFF_LAYOUT := $(L2S)
HANDOFF_SIGNOFF := $(DESIGN)_l2_spare
HANDOFF_NAME := $(DESIGN)_l2_r2
HANDOFF_SETTINGS := $(L2S_SETTINGS)
HANDOFF_CHECKS_WORK := $(L2S)/own_checks
HANDOFF_SPARES := $(HANDOFF_LAYOUT)/handoff/$(HANDOFF_NAME)_spares.csv
export RESET_OUTPUT_BOUND := 1
else ifeq ($(HANDOFF_RELEASE),2.1)
HANDOFF_LAYOUT := $(L2P)
HANDOFF_SIGNOFF := $(DESIGN)_l2_power
HANDOFF_NAME := $(DESIGN)_l2_r1
HANDOFF_SETTINGS := $(L2P_SETTINGS)
HANDOFF_CHECKS_WORK := $(L2P)/own_checks
else ifeq ($(HANDOFF_RELEASE),2.0)
HANDOFF_LAYOUT := $(L2)
HANDOFF_SIGNOFF := $(DESIGN)_l2
HANDOFF_NAME := $(DESIGN)_l2
HANDOFF_SETTINGS := $(L2_SETTINGS)
HANDOFF_CHECKS_WORK := $(L2)/own_checks
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_LAYOUT := $(ECO1)
HANDOFF_SIGNOFF := $(DESIGN)_eco1
else ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_LAYOUT := $(BUILD)
HANDOFF_SIGNOFF := $(DESIGN)
else
$(error HANDOFF_RELEASE is 1.0, 1.1, 2.0, 2.1 or 2.2, not $(HANDOFF_RELEASE))
endif
HANDOFF_SPARES ?=
HANDOFF_NAME ?= $(DESIGN)
HANDOFF_SETTINGS ?=
HANDOFF_CHECKS_WORK ?= build/own_checks
HANDOFF_FINAL := $(HANDOFF_LAYOUT)/final
HANDOFF := $(HANDOFF_LAYOUT)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_ENV := HANDOFF_DIR=$(HANDOFF) HANDOFF_NAME=$(HANDOFF_NAME) FLOW_SETTINGS=$(HANDOFF_SETTINGS)
STA ?= sta

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_SPEFS := $(HANDOFF_LIBS:.lib=.spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(HANDOFF_NAME)_$(mode)_$(corner).sdc))
HANDOFF_COPIES := $(addprefix $(HANDOFF)/$(HANDOFF_NAME),.gds .def .odb .v)

.PHONY: handoff handoff-check

# Every file carries the cell name. The source constraints need the sign-off command's helper, so an older
# hand-off's copy of them is removed, and so are the files that older hand-offs wrote without the cell name.
handoff: $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF)/$(HANDOFF_NAME).lef $(HANDOFF_SDCS) $(HANDOFF_COPIES) \
    $(HANDOFF)/$(HANDOFF_NAME)_grade.tcl $(HANDOFF)/$(HANDOFF_NAME)_pin_order.csv \
    $(HANDOFF)/$(HANDOFF_NAME)_clock_latency.txt $(HANDOFF)/$(HANDOFF_NAME)_source.txt $(HANDOFF_SPARES)
	rm -rf $(HANDOFF)/constraints $(addprefix $(HANDOFF)/,grade.tcl pin_order.csv clock_latency.txt source.txt)
	@ls -l $(HANDOFF)

# The derivative's layouts are brought up to date by their own make, which leaves an unchanged GDS alone. That
# make hands over nothing, so it gets the default release, or it would come back to this rule.
ifeq ($(HANDOFF_RELEASE),2.0)
$(HANDOFF_FINAL)/$(DESIGN).gds: FORCE
	@$(MAKE) --no-print-directory l2-layout HANDOFF_RELEASE=1.1
endif
ifeq ($(HANDOFF_RELEASE),2.1)
$(HANDOFF_FINAL)/$(DESIGN).gds: FORCE
	@$(MAKE) --no-print-directory l2p-layout HANDOFF_RELEASE=1.1
endif
ifeq ($(HANDOFF_RELEASE),2.2)
$(HANDOFF_FINAL)/$(DESIGN).gds: FORCE
	@$(MAKE) --no-print-directory l2s-layout HANDOFF_RELEASE=1.1
endif

# Spare list of a release that has spares, for whoever makes a metal change
$(HANDOFF)/$(HANDOFF_NAME)_spares.csv: $(HANDOFF_FINAL)/$(DESIGN).gds scripts/spare_list.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_list.py $(HANDOFF_FINAL)/$(DESIGN).def --out $@

# Views under the release's cell name
# A copy is rewritten only when it differs, so a netlist left by an older hand-off is replaced too. Under a
# cell name of its own, the DEF and netlist differ from the signed-off files in the name line alone, the GDS in
# the top cell's name, and the database is read from the renamed DEF.
$(HANDOFF)/$(HANDOFF_NAME).def: $(HANDOFF_FINAL)/$(DESIGN).gds FORCE
	@mkdir -p $(@D)
	sed 's/^DESIGN $(DESIGN) ;$$/DESIGN $(HANDOFF_NAME) ;/' $(HANDOFF_FINAL)/$(DESIGN).def > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(HANDOFF)/$(HANDOFF_NAME).v: $(HANDOFF_FINAL)/$(DESIGN).gds FORCE
	@mkdir -p $(@D)
	sed '1s/^module $(DESIGN) (/module $(HANDOFF_NAME) (/' $(HANDOFF_FINAL)/$(DESIGN).v > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

ifeq ($(HANDOFF_NAME),$(DESIGN))
$(HANDOFF)/$(HANDOFF_NAME).gds $(HANDOFF)/$(HANDOFF_NAME).odb: $(HANDOFF_FINAL)/$(DESIGN).gds FORCE
	@mkdir -p $(@D)
	cmp -s $(HANDOFF_FINAL)/$(@F) $@ || cp $(HANDOFF_FINAL)/$(@F) $@
else
$(HANDOFF)/$(HANDOFF_NAME).gds: $(HANDOFF_FINAL)/$(DESIGN).gds scripts/rename_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r scripts/rename_gds.py -rd in_path=$< -rd out_path=$@ -rd old=$(DESIGN) \
	  -rd new=$(HANDOFF_NAME)

$(HANDOFF)/$(HANDOFF_NAME).odb: $(HANDOFF)/$(HANDOFF_NAME).def flow/handoff_database.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF)/logs
	$(HANDOFF_ENV) THREADS=$(HANDOFF_THREADS) BUILD_DIR=$(HANDOFF_LAYOUT) \
	  $(LAYOUT_TOOL) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff_database.tcl \
	  > $(HANDOFF)/logs/database.log 2>&1 || { tail -20 $(HANDOFF)/logs/database.log; exit 1; }
endif

# The grade script is handed over for the top. The written constraints already hold its derates.
$(HANDOFF)/$(HANDOFF_NAME)_grade.tcl: constraints/grade.tcl
	@mkdir -p $(@D)
	cp $< $@

# Timing view, parasitics and, at SS, the abstract of one corner
# GRADE_AGED is dropped so that the views always carry the end-of-life grade.
$(HANDOFF)/$(HANDOFF_NAME)_%.lib: $(HANDOFF)/$(HANDOFF_NAME).odb flow/handoff.tcl scripts/via_resistance.tcl $(FLOW_COMMON) \
    $(SDC_INPUTS)
	@mkdir -p $(HANDOFF)/logs
	env -u GRADE_AGED HANDOFF_CORNER=$* $(HANDOFF_ENV) THREADS=$(HANDOFF_THREADS) BUILD_DIR=$(HANDOFF_LAYOUT) \
	  $(LAYOUT_TOOL) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff.tcl > $(HANDOFF)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/views_$*.log; exit 1; }

$(HANDOFF)/$(HANDOFF_NAME)_%.spef: $(HANDOFF)/$(HANDOFF_NAME)_%.lib
	@test -s $@ || { echo "$@ was not written"; exit 1; }

$(HANDOFF)/$(HANDOFF_NAME).lef: $(HANDOFF)/$(HANDOFF_NAME)_SS.lib
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# Constraints of one mode at one corner, resolved by the timer
define handoff_sdc
$(HANDOFF)/$(HANDOFF_NAME)_$(1)_$(2).sdc: $(HANDOFF)/$(HANDOFF_NAME)_$(2).spef $(HANDOFF)/$(HANDOFF_NAME).v \
    scripts/handoff_sdc.tcl flow/settings/kit.tcl $(SDC_INPUTS)
	@mkdir -p $(HANDOFF)/logs
	env -u GRADE_AGED HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $(HANDOFF_ENV) \
	  $(STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl \
	  > $(HANDOFF)/logs/sdc_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF)/logs/sdc_$(1)_$(2).log; exit 1; }
	@test -s $$@ || { echo "$$@ was not written"; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

$(HANDOFF)/$(HANDOFF_NAME)_pin_order.csv: $(HANDOFF_FINAL)/$(DESIGN).gds scripts/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $(HANDOFF_FINAL)/$(DESIGN).def --out $@

$(HANDOFF)/$(HANDOFF_NAME)_clock_latency.txt: $(HANDOFF_FINAL)/$(DESIGN).gds scripts/clock_latency.py
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) OWN_CHECKS_WORK=$(HANDOFF_CHECKS_WORK) $(PYTHON) scripts/clock_latency.py \
	  --def $(HANDOFF_FINAL)/$(DESIGN).def --table $@

# The release, its cell name and the checkout that the layout's stage keys were last brought up to date with
$(HANDOFF)/$(HANDOFF_NAME)_source.txt: $(HANDOFF_FINAL)/$(DESIGN).gds
	@mkdir -p $(@D)
	{ echo "release $(HANDOFF_RELEASE)"; echo "cell $(HANDOFF_NAME)"; echo "commit $$(git describe --always --dirty)"; \
	  echo "final key $$(cut -c1-16 $(HANDOFF_FINAL)/key)"; } > $@

# Read-back of the views
# Each mode and corner is read in a fresh session of the layout tool and of the timer, and so is the timing view
# in a wrapper that carries the block's port budgets, and the routed database. A session's log ends with its exit
# code, and the judge fails on an unexplained error or warning, on a session that did not finish, on a lost port,
# on a view under another cell name and on a copy that differs from the signed-off file. KLayout reads the GDS
# back against the signed-off DEF.
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_COMPARE_CORNERS := SS FF
HANDOFF_WAIVERS := scripts/handoff_waivers.txt
GDS_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
HANDOFF_SESSIONS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),flat_$(mode)_$(corner)) \
  wrapper_$(corner))
HANDOFF_CHECK_LOGS := $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_CHECK)/$(session).layout.log \
  $(HANDOFF_CHECK)/$(session).timer.log) $(HANDOFF_CHECK)/database.layout.log $(HANDOFF_CHECK)/gds_readback.log

handoff-check: $(HANDOFF_CHECK_LOGS) scripts/handoff_check.py $(HANDOFF_WAIVERS)
	$(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) --check-dir $(HANDOFF_CHECK) --design $(HANDOFF_NAME) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --compare-corners $(HANDOFF_COMPARE_CORNERS) \
	  --signed-off $(HANDOFF_FINAL) --signed-off-name $(DESIGN) \
	  --waivers $(HANDOFF_WAIVERS) 2>&1 | tee $(HANDOFF_CHECK)/summary.txt

define handoff_check_session
$(HANDOFF_CHECK)/$(1).layout.log: $(2) flow/handoff_check.tcl $(FLOW_COMMON) | handoff
	@mkdir -p $(HANDOFF_CHECK)
	$(HANDOFF_ENV) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK) CHECK_KIND=$(3) CHECK_CORNER=$(4) CHECK_MODE=$(5) \
	  THREADS=$(HANDOFF_THREADS) $(LAYOUT_TOOL) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff_check.tcl \
	  > $$@.new 2>&1; echo "exit $$$$?" >> $$@.new; mv $$@.new $$@

$(HANDOFF_CHECK)/$(1).timer.log: $(2) scripts/handoff_check_timer.tcl flow/settings/kit.tcl | handoff
	@mkdir -p $(HANDOFF_CHECK)
	$(HANDOFF_ENV) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK) CHECK_KIND=$(3) CHECK_CORNER=$(4) CHECK_MODE=$(5) \
	  $(STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_check_timer.tcl \
	  > $$@.new 2>&1; echo "exit $$$$?" >> $$@.new; mv $$@.new $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_check_session,flat_$(mode)_$(corner),$(HANDOFF)/$(HANDOFF_NAME)_$(mode)_$(corner).sdc $(HANDOFF)/$(HANDOFF_NAME)_$(corner).spef $(HANDOFF)/$(HANDOFF_NAME).v,flat,$(corner),$(mode)))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check_session,wrapper_$(corner),$(HANDOFF_CHECK)/wrapper_$(corner).sdc $(HANDOFF)/$(HANDOFF_NAME)_$(corner).lib $(HANDOFF)/$(HANDOFF_NAME).lef,wrapper,$(corner),func)))
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/wrapper_$(corner).layout.log \
  $(HANDOFF_CHECK)/wrapper_$(corner).timer.log): $(HANDOFF)/$(HANDOFF_NAME)_grade.tcl

# Routed database: cell name, die and instances against the handed-over DEF
$(HANDOFF_CHECK)/database.layout.log: $(HANDOFF)/$(HANDOFF_NAME).odb $(HANDOFF)/$(HANDOFF_NAME).def \
    flow/handoff_check.tcl $(FLOW_COMMON) | handoff
	@mkdir -p $(HANDOFF_CHECK)
	$(HANDOFF_ENV) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK) CHECK_KIND=database CHECK_CORNER=SS CHECK_MODE=func \
	  THREADS=$(HANDOFF_THREADS) $(LAYOUT_TOOL) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff_check.tcl \
	  > $@.new 2>&1; echo "exit $$?" >> $@.new; mv $@.new $@

# GDS read back in KLayout against the signed-off DEF
$(HANDOFF_CHECK)/gds_readback.log: $(HANDOFF)/$(HANDOFF_NAME).gds $(HANDOFF_FINAL)/$(DESIGN).def \
    scripts/gds_readback.py | handoff
	@mkdir -p $(HANDOFF_CHECK)
	$(PYTHON) scripts/gds_readback.py --gds $(HANDOFF)/$(HANDOFF_NAME).gds \
	  --def $(HANDOFF_FINAL)/$(DESIGN).def --top $(HANDOFF_NAME) --layer-map $(GDS_LAYER_MAP) \
	  > $@.new 2>&1; echo "exit $$?" >> $@.new; mv $@.new $@

# The read-back on a bad input: the hand-off GDS with one macro placement removed must fail
.PHONY: gds-readback-bad-input
GDS_BAD := $(HANDOFF_CHECK)/bad_input

gds-readback-bad-input: $(HANDOFF)/$(HANDOFF_NAME).gds scripts/gds_drop_macro.py scripts/gds_readback.py
	@mkdir -p $(GDS_BAD)
	$(PYTHON) scripts/gds_drop_macro.py --gds $< --out $(GDS_BAD)/$(HANDOFF_NAME).gds | tee $(GDS_BAD)/drop.log
	if $(PYTHON) scripts/gds_readback.py --gds $(GDS_BAD)/$(HANDOFF_NAME).gds --def $(HANDOFF_FINAL)/$(DESIGN).def \
	    --top $(HANDOFF_NAME) --layer-map $(GDS_LAYER_MAP) > $(GDS_BAD)/readback.log 2>&1; then \
	  tail -3 $(GDS_BAD)/readback.log; echo "gds-readback-bad-input: the read-back passed a GDS without a macro"; exit 1; \
	fi
	grep -E 'fault|FAIL' $(GDS_BAD)/readback.log
	rm $(GDS_BAD)/$(HANDOFF_NAME).gds

# Clock port slew at SS for the drivers that a top may give the clock port, with the 5 fF outside load of the limits
# Each set of parasitics is read in turn: the hand-off SPEF and, where it was run, the sign-off's own.
.PHONY: handoff-port-slew
PORT_SLEW_SPEFS := $(HANDOFF)/$(HANDOFF_NAME)_SS.spef $(wildcard build/signoff/$(HANDOFF_SIGNOFF)/parasitics/SS.spef)
PORT_SLEW_DRIVERS := BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L

handoff-port-slew: $(HANDOFF)/$(HANDOFF_NAME)_func_SS.sdc scripts/port_slew.tcl
	@mkdir -p $(HANDOFF_CHECK)
	printf 'parasitics\tdriver\twire_ff\tslew_ps\n' > $(HANDOFF_CHECK)/port_slew.tsv
	for spef in $(PORT_SLEW_SPEFS); do \
	  PORT_CORNER=SS PORT_NAME=core_clk PORT_SPEF=$$spef PORT_DRIVERS="$(PORT_SLEW_DRIVERS)" \
	    $(HANDOFF_ENV) $(STA) -no_init -no_splash -exit scripts/port_slew.tcl \
	    > $(HANDOFF_CHECK)/port_slew.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/port_slew.log; exit 1; }; \
	  grep -q '^port_slew: done' $(HANDOFF_CHECK)/port_slew.log; \
	  grep -P '^\S+\tBUF\S+\t[0-9.]+\t' $(HANDOFF_CHECK)/port_slew.log >> $(HANDOFF_CHECK)/port_slew.tsv; \
	done
	cat $(HANDOFF_CHECK)/port_slew.tsv

# Wrapper around the timing view, with the budgets moved from their reference pins to the clock port
$(HANDOFF_CHECK)/wrapper_%.sdc: $(HANDOFF_CHECK)/flat_func_%.timer.log scripts/handoff_wrapper.py
	$(PYTHON) scripts/handoff_wrapper.py --design $(HANDOFF_NAME) --netlist $(HANDOFF)/$(HANDOFF_NAME).v \
	  --sdc $(HANDOFF)/$(HANDOFF_NAME)_func_$*.sdc --references $(HANDOFF_CHECK)/reference_$*.tsv \
	  --verilog-out $(HANDOFF_CHECK)/wrapper_$*.v --sdc-out $@

# Sign-off run and the project's own checks
include scripts/own_checks.mk
