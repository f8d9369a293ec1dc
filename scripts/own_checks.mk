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

OWN_CHECKS := scan_shift reset_unknowns clock_latency clock_slew clock_trunk unaged_hold aged_timing slvt_share \
  outline bump_sources

scan_shift_ARGS = --def $(OWN_CHECK_DEF) --chains $(BUILD)/scan/chains.txt --jobs $(OWN_CHECK_JOBS)
reset_unknowns_ARGS = --simulator '$(FOUR_STATE_SIM)' --design $(OWN_CHECK_DESIGN)
clock_latency_ARGS = --def $(OWN_CHECK_DEF) --jobs $(OWN_CHECK_JOBS)
clock_slew_ARGS = --def $(OWN_CHECK_DEF) --jobs $(OWN_CHECK_JOBS)
clock_trunk_ARGS = --def $(OWN_CHECK_DEF) --jobs $(OWN_CHECK_JOBS) --report $(REPORT_DIR)/clock_trunk.txt \
  --config $(OWN_CHECK_CONFIG)
unaged_hold_ARGS = --def $(OWN_CHECK_DEF) --jobs $(OWN_CHECK_JOBS)
aged_timing_ARGS = --def $(OWN_CHECK_DEF) --jobs $(OWN_CHECK_JOBS) --report $(REPORT_DIR)/aged_timing.txt
slvt_share_ARGS = --def $(OWN_CHECK_DEF)
outline_ARGS = --def $(OWN_CHECK_DEF) --floorplan $(BUILD)/floorplan/$(DESIGN).def --config $(OWN_CHECK_CONFIG)
bump_sources_ARGS = --def $(OWN_CHECK_DEF) --check $(OWN_CHECK_CONFIG)
dropin_ARGS = --def $(OWN_CHECK_DEF) --reference-pins doc/handoff/efi_slice_l2_pin_order.csv \
  --reference-macros doc/handoff/efi_slice_l2_macros.csv --reference-latency doc/handoff/efi_slice_l2_clock_latency.txt \
  --jobs $(OWN_CHECK_JOBS) --arrival-tolerance-ps 10

.PHONY: signoff own-checks grade-reports grade-excerpts

# Run the sign-off command and the own checks on the released layout, on the layout of ECO 1, on the derivative
# at L = 2 and on its revision
# All run to the end whatever fails first, so that one run shows everything that is open. The derivative's
# equivalence proof runs here, since CI builds the revision in its place.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run.
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/final/$(DESIGN).gds $(ECO1_SIGNOFF_INPUTS) l2-layout l2p-layout
	@status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/$(DESIGN)_eco1.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO1_OWN_CHECKS) || status=1; \
	signoff run signoff/$(DESIGN)_l2.toml $(L2_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(L2_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory l2-equiv || status=1; \
	signoff run signoff/$(DESIGN)_l2_power.toml $(L2_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(L2P_OWN_CHECKS) || status=1; \
	exit $$status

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
