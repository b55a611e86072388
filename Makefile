# ============================================================================
# Makefile
# Build, test and implementation flow
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
BUILD        ?= build
PYTHON       ?= python3
export TMPDIR ?= /tmp
export PYTHONPATH := $(CURDIR)/model

YOSYS_CELLS  := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
RTL_FILES    := $(sort $(wildcard rtl/common/*.sv rtl/client/*.sv rtl/ingress/*.sv rtl/framer/*.sv \
                  rtl/encoder/*.sv rtl/interleaver/*.sv rtl/line/*.sv rtl/management/*.sv rtl/prbs/*.sv \
                  rtl/top/*.sv))
RTL_INCLUDES := -Irtl/encoder
TOP          := mortarboard_top
LPF          := constraints/mortarboard.lpf
DEVICE       := --85k --package CABGA756 --speed 8
SEED         := $(shell cat syn/seed)
UNITS        := encoder client framer management interleaver line prbs ecp5

.PHONY: test lint unit $(addprefix unit-,$(UNITS)) model-test cdc xcheck top-sim synth pack mutants model pnr pnr-seeds variant-synth closure release clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The longest checks are listed first, so that make -j starts them first.
# Under make -jN every compile and simulation of every check takes one of the
# N slots. The checks marked + are jobserver clients (Verilator's generated
# makefiles, the scenario and planted-fault runners), so make -n runs them.
test: top-sim synth mutants unit-management lint model-test unit cdc pack
	@$(PYTHON) scripts/summary.py $(BUILD)/results

lint:
	mkdir -p $(BUILD)/results
	scripts/run_check.sh $(BUILD)/results/lint -- scripts/lint.sh $(BUILD)/lint $(RTL_FILES)

model-test:
	mkdir -p $(BUILD)/results
	scripts/run_check.sh $(BUILD)/results/model -- $(PYTHON) -m pytest -q -p no:cacheprovider tests/model tests/pins tests/io_budget tests/xcheck tests/pack tests/release tests/operation tests/jobs

unit: $(addprefix unit-,$(UNITS))

unit-encoder:
	mkdir -p $(BUILD)/results
	+scripts/run_check.sh $(BUILD)/results/encoder -- tests/encoder/run.sh $(BUILD)/encoder

unit-client:
	mkdir -p $(BUILD)/results
	+scripts/run_check.sh $(BUILD)/results/client -- tests/client/run_tests.sh $(BUILD)/client

unit-framer:
	mkdir -p $(BUILD)/results
	+scripts/run_check.sh $(BUILD)/results/framer -- tests/framer/run.sh $(BUILD)/framer

unit-management:
	mkdir -p $(BUILD)/results
	+scripts/run_check.sh $(BUILD)/results/management -- tests/management/run.sh $(BUILD)/management

unit-interleaver:
	mkdir -p $(BUILD)/results
	+scripts/run_check.sh $(BUILD)/results/interleaver -- env BUILD=$(BUILD)/interleaver tests/interleaver/run_tests.sh

unit-line:
	mkdir -p $(BUILD)/results
	+scripts/run_check.sh $(BUILD)/results/line -- env BUILD=$(BUILD)/line tests/line/run_tests.sh

unit-prbs:
	mkdir -p $(BUILD)/results
	+scripts/run_check.sh $(BUILD)/results/prbs -- tests/prbs/run.sh $(BUILD)/prbs

unit-ecp5:
	mkdir -p $(BUILD)/results
	+scripts/run_check.sh $(BUILD)/results/ecp5 -- tests/ecp5/run.sh $(BUILD)/ecp5

cdc:
	mkdir -p $(BUILD)/cdc $(BUILD)/results
	scripts/run_check.sh $(BUILD)/results/cdc -- scripts/cdc.sh $(BUILD)/cdc $(TOP) $(YOSYS_CELLS) $(RTL_FILES)

xcheck:
	mkdir -p $(BUILD)/results
	scripts/run_check.sh $(BUILD)/results/xcheck -- tests/xcheck/run.sh $(BUILD)/xcheck

top-sim:
	mkdir -p $(BUILD)/results
	+scripts/run_check.sh $(BUILD)/results/top -- tests/top/run.sh $(BUILD)/top

# ----------------------------------------------------------------------------
# Synthesis and packing
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth/$(TOP).json

$(BUILD)/synth/$(TOP).json: $(RTL_FILES) syn/synth.tcl
	mkdir -p $(BUILD)/synth $(BUILD)/results
	if $(PYTHON) scripts/stamp.py check $(BUILD)/synth/stamp $(RTL_FILES) syn/synth.tcl && [ -f $@ ]; then \
	    echo "synth: inputs unchanged"; touch $@; \
	else \
	    scripts/run_check.sh $(BUILD)/results/synth -- \
	        env SYNTH_BUILD=$(BUILD)/synth SYNTH_TOP=$(TOP) SYNTH_CELLS=$(YOSYS_CELLS) SYNTH_FILES="$(RTL_FILES)" \
	        yosys -q -l $(BUILD)/synth/yosys.log -c syn/synth.tcl; \
	    $(PYTHON) scripts/stamp.py write $(BUILD)/synth/stamp $(RTL_FILES) syn/synth.tcl; \
	fi

pack: synth
	scripts/run_check.sh $(BUILD)/results/pack -- \
	    nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --pack-only \
	        --log $(BUILD)/synth/pack.log
	$(PYTHON) scripts/check_pins.py $(LPF)

mutants:
	mkdir -p $(BUILD)/results
	+scripts/run_check.sh $(BUILD)/results/mutants -- $(PYTHON) scripts/mutants.py --build $(BUILD)/mutants

# ----------------------------------------------------------------------------
# Outside CI
# ----------------------------------------------------------------------------

model:
	model/murphi/run.sh $(BUILD)/murphi

pnr: synth
	scripts/pnr.sh $(BUILD)/pnr/seed$(SEED) $(SEED) $(BUILD)/synth/$(TOP).json $(LPF)

pnr-seeds: synth
	for seed in $(SEED) $$(($(SEED)+1)) $$(($(SEED)+2)) $$(($(SEED)+3)); do \
	    scripts/pnr.sh $(BUILD)/pnr/seed$$seed $$seed $(BUILD)/synth/$(TOP).json $(LPF) & \
	done; \
	wait

# Seeds 4 to 9 of the release netlist and of a copy with one more term in a
# management register, which shows whether closure survives a small change
variant-synth: $(BUILD)/variant/$(TOP).json

$(BUILD)/variant/$(TOP).json: $(RTL_FILES) syn/synth.tcl syn/variant.patch
	scripts/variant_synth.sh $(BUILD)/variant $(YOSYS_CELLS) $(RTL_FILES)

closure: synth variant-synth cdc
	scripts/closure.sh $(BUILD)/closure $(BUILD)/synth/$(TOP).json $(BUILD)/variant/$(TOP).json \
	    $(BUILD)/cdc/crossings.json

release:
	scripts/release.sh $(BUILD)/release

clean:
	rm -rf $(BUILD)/*
