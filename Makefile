# Phasmid-DTU build

include tools/tools.mk
include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

# Design
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EMULATORS ?= 40

# Kit views
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
STAMPS := $(FLOW_DIR)/stamps

export DESIGN_TOP EMULATORS THREADS PLATFORM_DIR SYNTH_DIR FLOW_DIR
export RTL_FILES
export SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export MACRO_LIBS := $(SRAMS:%=$(SYNTH_DIR)/views/%.lib)
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export MACRO_LEFS := $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
export SYNTH_SDC := constraints/func.sdc
export FUNC_SDC := constraints/func.sdc
export SHIFT_SDC := constraints/shift.sdc
export NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

# Content stamps
# Each step is named by a hash of what it reads, so a build folder restored
# from a cache is judged by content and never by file dates.
chain = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-16)

VIEWS_HASH := $(call chain,$(SRAMS),$(SRAMS:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib))
SYNTH_HASH := $(call chain,$(VIEWS_HASH) $(EMULATORS) $(SLOW_LIB) $(SYNTH) $(THREADS),design.json $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC))

STAGES := 01_floorplan 02_macros 03_pins 04_taps 05_pdn 06_scan 07_place
STAGE_COMMON := flow/load.tcl flow/config.mk $(FUNC_SDC)
previous_hash := $(SYNTH_HASH)
$(foreach stage,$(STAGES),\
  $(eval $(stage)_HASH := $(call chain,$(previous_hash) $(PNR),flow/$(word 2,$(subst _, ,$(stage))).tcl $(STAGE_COMMON)))\
  $(eval previous_hash := $($(stage)_HASH)))

stamp = $(STAMPS)/$(1)-$($(1)_HASH)

.PHONY: synth views floorplan macros pins pdn taps scan place report picture \
        ci ci-flow flow-checks equiv early check-floorplan clean-flow

# Run-time SRAM views
# The kit's SRAM Liberty limits address and mask slew to 0.04 ns, which no
# cell meets; the copy drops it and the SDC sets the limit instead.
views: $(SYNTH_DIR)/views/$(VIEWS_HASH).stamp
$(SYNTH_DIR)/views/$(VIEWS_HASH).stamp:
	@echo "== views: SRAM Liberty without the pin slew limit"
	mkdir -p $(SYNTH_DIR)/views
	rm -f $(SYNTH_DIR)/views/*.stamp
	for ram in $(SRAMS); do \
	  sed '/^ *max_transition *: *0\.04 *;/d' $(SRAM_DIR)/lib/$${ram}_TT_1p8V_25C.lib > $(SYNTH_DIR)/views/$$ram.lib; \
	  if grep -n 'max_transition *: *0\.04' $(SYNTH_DIR)/views/$$ram.lib; then exit 1; fi; \
	done
	touch $@

# Synthesis
synth: $(SYNTH_DIR)/stamps/$(SYNTH_HASH)
$(SYNTH_DIR)/stamps/$(SYNTH_HASH): | $(SYNTH_DIR)/views/$(VIEWS_HASH).stamp
	@echo "== synthesis of $(DESIGN_TOP), EMULATORS=$(EMULATORS)"
	mkdir -p $(SYNTH_DIR)/stamps
	rm -rf $(SYNTH_DIR)/stamps/* $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(SYNTH_DIR)/synth.log
	touch $@

# Layout stages
# Each stage reads the database of the one before and writes its own.
define stage_rule
$(call stamp,$(1)): | $(2)
	@echo "== $(1)"
	mkdir -p $(STAMPS) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	rm -f $(STAMPS)/$(1)-*
	FLOW_IN=$(3) FLOW_OUT=$(FLOW_DIR)/$(1) \
	  $(PNR) flow/$(word 2,$(subst _, ,$(1))).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
	touch $$@
endef
previous_stamp := $(SYNTH_DIR)/stamps/$(SYNTH_HASH)
previous_db := $(NETLIST)
$(foreach stage,$(STAGES),\
  $(eval $(call stage_rule,$(stage),$(previous_stamp),$(previous_db)))\
  $(eval previous_stamp := $(call stamp,$(stage)))\
  $(eval previous_db := $(FLOW_DIR)/$(stage).odb))

floorplan: $(call stamp,01_floorplan)
macros: $(call stamp,02_macros)
pins: $(call stamp,03_pins)
taps: $(call stamp,04_taps)
pdn: $(call stamp,05_pdn)
scan: $(call stamp,06_scan)
place: $(call stamp,07_place) report

# Placed timing at the slow corner in both modes
REPORT_HASH := $(call chain,$(07_place_HASH),flow/report.tcl flow/congestion.tcl $(SHIFT_SDC))
report: $(STAMPS)/report-$(REPORT_HASH)
$(STAMPS)/report-$(REPORT_HASH): | $(call stamp,07_place)
	@echo "== placed timing and congestion"
	rm -f $(STAMPS)/report-*
	for mode in func shift; do \
	  MODE=$$mode FLOW_IN=$(FLOW_DIR)/07_place.odb \
	    $(PNR) flow/report.tcl 2>&1 | tee $(FLOW_DIR)/logs/report_$$mode.log; \
	done
	FLOW_IN=$(FLOW_DIR)/07_place.odb $(PNR) flow/congestion.tcl 2>&1 | tee $(FLOW_DIR)/logs/congestion.log
	touch $@

# Layout picture, drawn from the DEF by the open viewer
PICTURE_HASH := $(call chain,$(07_place_HASH),flow/picture.tcl)
picture: $(STAMPS)/picture-$(PICTURE_HASH)
$(STAMPS)/picture-$(PICTURE_HASH): | $(call stamp,07_place)
	@echo "== picture"
	rm -f $(STAMPS)/picture-* $(FLOW_DIR)/07_place*.png
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(FLOW_DIR)/07_place.def PICTURE=$(FLOW_DIR)/07_place.png \
	  timeout 600 $(VIEWER) flow/picture.tcl 2>&1 | tee $(FLOW_DIR)/logs/picture.log
	test -s $(FLOW_DIR)/07_place.png
	touch $@

# CI: synthesis and layout through placement, then the flow's own checks
ci: ci-flow check-floorplan equiv early

ci-flow: place flow-checks

flow-checks: $(call stamp,07_place)
	@echo "== flow checks on the placed design"
	for mode in func shift; do \
	  MODE=$$mode FLOW_IN=$(FLOW_DIR)/07_place.odb \
	    $(PNR) flow/check.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_$$mode.log; \
	done
	for log in $(FLOW_DIR)/logs/*.log; do \
	  if grep -E -n '$(PNR_UNMATCHED)' $$log; then echo "FAIL: $$log names an object that does not exist"; exit 1; fi; \
	done
	@echo "flow checks passed"

# Equivalence of the last netlist of the CI flow with the RTL
equiv: $(call stamp,07_place)
	@echo "== equivalence of the placed netlist with the RTL"
	$(EQUIV) $(FLOW_DIR)/07_place.v $(FLOW_DIR)/equiv

# Early sign-off of constraints and taps on the placed DEF
early: $(call stamp,07_place)
	$(SIGNOFF) run signoff/$(DESIGN_TOP).toml --early $(FLOW_DIR)/07_place.def

# Floorplan and scan targets
check-floorplan: $(call stamp,07_place)
	python3 scripts/check_floorplan.py --start $(FLOW_DIR)/01_floorplan.def --placed $(FLOW_DIR)/07_place.def

clean-flow:
	rm -rf $(FLOW_DIR)/stamps
