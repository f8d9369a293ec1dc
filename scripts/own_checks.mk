# Sign-off run and the project's own checks

OWN_CHECK_DEF = $(BUILD)/final/$(DESIGN).def
OWN_CHECK_JOBS ?= 2
REPORT_DIR ?= $(BUILD)/reports

# The layout's sign-off configuration and design description, for the checks that compare with them
OWN_CHECK_CONFIG ?= signoff/$(DESIGN).toml
OWN_CHECK_DESIGN ?= design.json

# Work folder of the checks, one for each layout
OWN_CHECKS_WORK ?= build/own_checks
export OWN_CHECKS_WORK

# Tighter caps of a release, such as the margins that a metal revision keeps
CLOCK_LATENCY_CAPS ?=
AGED_SETUP_MARGIN ?=

OWN_CHECKS := scan_shift reset_unknowns clock_latency clock_slew clock_trunk unaged_hold aged_timing slvt_share \
  outline bump_sources

scan_shift_ARGS = --def $(OWN_CHECK_DEF) --chains $(BUILD)/scan/chains.txt --jobs $(OWN_CHECK_JOBS)
reset_unknowns_ARGS = --simulator '$(FOUR_STATE_SIM)' --design $(OWN_CHECK_DESIGN)
clock_latency_ARGS = --def $(OWN_CHECK_DEF) --jobs $(OWN_CHECK_JOBS) $(CLOCK_LATENCY_CAPS)
clock_slew_ARGS = --def $(OWN_CHECK_DEF) --jobs $(OWN_CHECK_JOBS)
clock_trunk_ARGS = --def $(OWN_CHECK_DEF) --jobs $(OWN_CHECK_JOBS) --report $(REPORT_DIR)/clock_trunk.txt \
  --config $(OWN_CHECK_CONFIG)
unaged_hold_ARGS = --def $(OWN_CHECK_DEF) --jobs $(OWN_CHECK_JOBS)
aged_timing_ARGS = --def $(OWN_CHECK_DEF) --jobs $(OWN_CHECK_JOBS) --report $(REPORT_DIR)/aged_timing.txt \
  $(AGED_SETUP_MARGIN)
slvt_share_ARGS = --def $(OWN_CHECK_DEF)
outline_ARGS = --def $(OWN_CHECK_DEF) --floorplan $(BUILD)/floorplan/$(DESIGN).def --config $(OWN_CHECK_CONFIG)
bump_sources_ARGS = --def $(OWN_CHECK_DEF) --check $(OWN_CHECK_CONFIG)
spares_ARGS = --def $(OWN_CHECK_DEF) --chains $(BUILD)/scan/chains.txt
dropin_ARGS = --def $(OWN_CHECK_DEF) --reference-pins doc/handoff/efi_slice_l2_pin_order.csv \
  --reference-macros doc/handoff/efi_slice_l2_macros.csv --reference-latency doc/dropin/efi_slice_l2_clock_latency.txt \
  --published-latency doc/handoff/efi_slice_l2_clock_latency.txt \
  --jobs $(OWN_CHECK_JOBS) --arrival-tolerance-ps 10

.PHONY: signoff own-checks grade-reports grade-excerpts

# Run the sign-off command and the own checks on every release
# The five layouts are built two at a time at their pinned thread counts: Release 1.0 and then ECO 1 beside the
# derivative's releases 2.0, 2.1 and 2.2, after the derivative's floorplan, which 2.1 and 2.2 read. Each
# configuration's sign-off run then goes beside the own checks of the same layout, one configuration after
# another, since two sign-off runs do not fit in memory together. Everything runs to the end whatever fails
# first, so that one run shows everything that is open. The equivalence proofs of 2.0 and 2.1 run here, since CI
# builds Release 2.2 in their place. SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run.
SIGNOFF_FLAGS ?=
SIGNOFF_RELEASES := 1.0 1.1 2.0 2.1 2.2
signoff_config_1.0 := $(DESIGN)
signoff_config_1.1 := $(DESIGN)_eco1
signoff_config_2.0 := $(DESIGN)_l2
signoff_config_2.1 := $(DESIGN)_l2_power
signoff_config_2.2 := $(DESIGN)_l2_spare
signoff_checks_1.0 :=
signoff_checks_1.1 := $(ECO1_OWN_CHECKS)
signoff_checks_2.0 := $(L2_OWN_CHECKS)
signoff_checks_2.1 = $(L2P_OWN_CHECKS)
signoff_checks_2.2 = $(L2S_OWN_CHECKS)
signoff_jobs_1.0 :=
signoff_jobs_1.1 :=
signoff_jobs_2.0 := $(L2_SIGNOFF_JOBS)
signoff_jobs_2.1 := $(L2_SIGNOFF_JOBS)
signoff_jobs_2.2 := $(L2_SIGNOFF_JOBS)

.PHONY: signoff signoff-layouts signoff-l1-chain signoff-l2-chain $(addprefix signoff-run-,$(SIGNOFF_RELEASES)) \
  $(addprefix signoff-checks-,$(SIGNOFF_RELEASES))

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-layouts || status=1; \
	$(foreach release,$(SIGNOFF_RELEASES),echo "=== Release $(release)"; \
	  $(MAKE) --no-print-directory -k -j2 --output-sync=target signoff-run-$(release) signoff-checks-$(release) \
	  || status=1; ) \
	$(MAKE) --no-print-directory l2-equiv || status=1; \
	$(MAKE) --no-print-directory l2p-equiv || status=1; \
	exit $$status

signoff-layouts:
	$(MAKE) --no-print-directory l2p-reference
	$(MAKE) --no-print-directory -k -j2 --output-sync=target signoff-l1-chain signoff-l2-chain

signoff-l1-chain:
	$(MAKE) --no-print-directory $(BUILD)/final/$(DESIGN).gds
	$(MAKE) --no-print-directory $(ECO1_SIGNOFF_INPUTS)

signoff-l2-chain:
	$(MAKE) --no-print-directory l2-layout
	$(MAKE) --no-print-directory l2p-layout
	$(MAKE) --no-print-directory l2s-layout

$(addprefix signoff-run-,$(SIGNOFF_RELEASES)): signoff-run-%:
	signoff run signoff/$(signoff_config_$*).toml $(signoff_jobs_$*) $(SIGNOFF_FLAGS)

$(addprefix signoff-checks-,$(SIGNOFF_RELEASES)): signoff-checks-%:
	@$(MAKE) --no-print-directory own-checks $(signoff_checks_$*)

own-checks:
	@failed=""; \
	$(foreach check,$(OWN_CHECKS),echo "=== $(check)"; \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/$(check).py $($(check)_ARGS) || failed="$$failed $(check)"; ) \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; \
	echo "own checks PASS"

# Write the grade's aged timing and clock trunk reports alone
# clock_latency runs too, because the trunk report carries its insertion and skew but leaves their verdict to it.
grade-reports:
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="clock_latency clock_trunk aged_timing"

# Copy the grade reports into runs/
# The copy is refused when a report is missing or was made from another layout than OWN_CHECK_DEF.
# GRADE_PREFIX names the excerpts of another layout.
GRADE_PREFIX ?=

grade-excerpts:
	$(PYTHON) scripts/grade_excerpts.py --def $(OWN_CHECK_DEF) --reports $(REPORT_DIR) --out runs \
	  $(if $(GRADE_PREFIX),--prefix $(GRADE_PREFIX))
