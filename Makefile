SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

THREADS ?= 8
BUILD := build/flow
LOGS := $(BUILD)/logs
PLATFORM := $(FLOW_HOME)/platforms/asap7

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SETTINGS := flow/settings.tcl flow/checks.tcl
NETLIST := $(BUILD)/synth/dbe_slice.v

LAYOUT_ENV = BUILD_DIR=$(BUILD) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC)

.PHONY: synth floorplan gplace place cts eqcheck early check-floorplan test-checks picture clean

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
gplace: $(BUILD)/gplace.odb
place: $(BUILD)/placed.def
cts: $(BUILD)/cts.odb

# SYNTHESIS
$(NETLIST): $(RTL) $(SDC) tools/synth.tcl flow/settings.tcl
	@mkdir -p $(@D) $(LOGS)
	SYNTH_DIR=$(@D) THREADS=$(THREADS) RTL_FILES="$(RTL)" $(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log

# FLOORPLAN
# Outline, macros, pins, taps, power grid, clock roots and scan flops
$(BUILD)/floorplan.odb: $(NETLIST) $(SDC) $(SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                        flow/pdn.tcl flow/clock_roots.tcl flow/scan.tcl
	@mkdir -p $(LOGS)
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

# PLACEMENT
$(BUILD)/gplace.odb: $(BUILD)/floorplan.odb $(SDC) $(SETTINGS) flow/gplace.tcl flow/scan.tcl
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/gplace.tcl 2>&1 | tee $(LOGS)/gplace.log

$(BUILD)/placed.def: $(BUILD)/gplace.odb $(SDC) $(SETTINGS) flow/place.tcl
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

# CLOCK TREE
# Trees, SRAM clock pins and scan_clk legs, then repair of setup at SS and hold at FF in both modes
$(BUILD)/cts.odb: $(BUILD)/placed.def $(SDC) $(SHIFT_SDC) $(SETTINGS) flow/cts.tcl flow/clocks.tcl flow/reports.tcl
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# EQUIVALENCE
# The placed netlist against the RTL in functional mode, with the scan outputs taken off both sides. The check
# refuses paths through a symbolic link, so it runs in the real folder.
EQUIV := $(BUILD)/equivalence
eqcheck: $(BUILD)/placed.def
	rm -rf $(EQUIV) && mkdir -p $(EQUIV)/in
	$(EQUIV_REFERENCE) $(addprefix --lib ,$(shell tclsh scripts/libraries.tcl)) --remove-port scan_out \
	  -o $(EQUIV)/in/reference.v $(RTL) 2>&1 | tee $(LOGS)/equivalence_reference.log
	python3 scripts/drop_scan_outputs.py $(BUILD)/placed.v $(EQUIV)/in/placed.v
	cp -r $(BUILD)/synth/stages $(EQUIV)/in/stages
	$(EQUIV_JOB) $(THREADS) > $(EQUIV)/job.yaml
	cd $$(realpath $(EQUIV)) && $(EQUIV_RUN) job.yaml 2>&1 | tee $(abspath $(LOGS))/equivalence.log

# CHECKS
early: $(BUILD)/placed.def
	signoff run signoff/dbe_slice.toml --early $(BUILD)/placed.def

check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py $(BUILD)/placed.def flow/settings.tcl

# The checks of the flow and of the floorplan must each find the faults put into copies of the placed layout
test-checks: $(BUILD)/placed.def
	python3 tests/test_check_floorplan.py $(BUILD)/placed.def
	BUILD_DIR=$(BUILD) $(LAYOUT_RUN) tests/flow_checks.tcl 2>&1 | tee $(LOGS)/flow_checks.log

picture: $(BUILD)/placed.def
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $(BUILD)/placed.png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl

clean:
	rm -rf $(BUILD)
