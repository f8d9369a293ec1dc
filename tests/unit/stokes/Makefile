# Stokes unit test

ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/stokes
SEED  ?= 1

SOURCES = \
	$(ROOT)/rtl/stokes.sv \
	$(ROOT)/rtl/image_out.sv \
	$(ROOT)/rtl/sram_256x256.sv \
	$(ROOT)/tb/models/fakeram7_256x256.sv \
	tb_stokes.sv

VERILATOR_FLAGS = --binary --timing --assert -j 2 -Wno-fatal --top-module tb_stokes

.PHONY: test lanes1 lanes2

test: lanes2 lanes1

lanes1 lanes2: lanes%:
	@echo "[stokes] building at LANES $*"
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GLANES=$* -GSEED=$(SEED) -Mdir $(BUILD)/lanes$* $(SOURCES) > $(BUILD)/lanes$*.build.log 2>&1 || (cat $(BUILD)/lanes$*.build.log; exit 1)
	$(BUILD)/lanes$*/Vtb_stokes
