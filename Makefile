# Phasmid-DTU build

include tools/tools.mk
include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

# Design
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EMULATORS ?= 34

# Kit views
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
ECO_DIR := build/eco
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
03_pins_FILES := $(FROZEN_PINS)
07_place_FILES := flow/mbist_stages.tcl flow/wrapper_regions.tcl flow/spares.tcl $(LAYOUT_HOOKS)
STAGE_COMMON := flow/load.tcl flow/config.mk $(FUNC_SDC)
previous_hash := $(SYNTH_HASH)
$(foreach stage,$(STAGES),\
  $(eval $(stage)_HASH := $(call chain,$(previous_hash) $(PNR),flow/$(word 2,$(subst _, ,$(stage))).tcl $(STAGE_COMMON) $($(stage)_FILES)))\
  $(eval previous_hash := $($(stage)_HASH)))

stamp = $(STAMPS)/$(1)-$($(1)_HASH)

.PHONY: model-tests bench synth views floorplan macros pins pdn taps scan place report picture \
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

# Placed timing at the slow corner in both modes, congestion, and the
# self-test collars' distance from their macros
REPORT_HASH := $(call chain,$(07_place_HASH),flow/report.tcl flow/congestion.tcl flow/collars.tcl $(SHIFT_SDC))
report: $(STAMPS)/report-$(REPORT_HASH)
$(STAMPS)/report-$(REPORT_HASH): | $(call stamp,07_place)
	@echo "== placed timing and congestion"
	rm -f $(STAMPS)/report-*
	for mode in func shift; do \
	  MODE=$$mode FLOW_IN=$(FLOW_DIR)/07_place.odb \
	    $(PNR) flow/report.tcl 2>&1 | tee $(FLOW_DIR)/logs/report_$$mode.log; \
	done
	FLOW_IN=$(FLOW_DIR)/07_place.odb $(PNR) flow/congestion.tcl 2>&1 | tee $(FLOW_DIR)/logs/congestion.log
	FLOW_IN=$(FLOW_DIR)/07_place.odb $(PNR) flow/collars.tcl 2>&1 | tee $(FLOW_DIR)/logs/collars.log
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
ci: model-tests bench bench-dead test-mbist test-ring-phase test-run-start ci-flow check-floorplan equiv early

# Reference model tests
model-tests:
	@echo "== reference model tests"
	python3 -m pytest -q tests

# Design rules, testbench and mutants on the RTL
BENCH_CHECKS ?= lock,design,bench,mutants,coverage
bench:
	@echo "== sign-off of the design and testbench: $(BENCH_CHECKS)"
	$(SIGNOFF) run signoff/$(DESIGN_TOP).toml --only $(BENCH_CHECKS) --out build/signoff_bench

# Dead counter run
# It needs 65,536 running crossings, which would take the bench past the
# sign-off's time for all runs together, so it runs here on its own.
bench-dead:
	@echo "== testbench run past the low half of a dead counter"
	mkdir -p build/bench_dead
	$(SIMULATE) --top $(DESIGN_TOP)_tb --include tb --threads 4 --work build/bench_dead \
	  $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v $(SRAMS:%=$(SRAM_DIR)/verilog/%.v) \
	  $(RTL_FILES) tb/$(DESIGN_TOP)_tb.sv +test=dead +period_ns=12.475 2>&1 \
	  | grep -v " Reading \| Writing " > build/bench_dead/run.log
	grep "dead count\|ERROR\|^dead:\|BENCH" build/bench_dead/run.log
	grep -qx "BENCH PASS" build/bench_dead/run.log
	! grep -q "BENCH FAIL\|ERROR" build/bench_dead/run.log
.PHONY: bench-dead

# Memory self-test runs
# The bench list of design.json already holds the sign-off's limit of twelve runs,
# so these run here. The fault run binds tests/mbist_faults.sv into the testbench,
# which injects faults into the macro models and checks the test's operations at
# the macro pins.
MBIST_RUNS := mbist mbist_rules mbist_faults
test-mbist: $(MBIST_RUNS:%=bench-%)
bench-mbist_faults: MBIST_EXTRA := tests/mbist_faults.sv
$(MBIST_RUNS:%=bench-%): bench-%:
	@echo "== testbench run $*"
	mkdir -p build/bench_$*
	$(SIMULATE) --top $(DESIGN_TOP)_tb --include tb --threads 4 --work build/bench_$* \
	  $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v $(SRAMS:%=$(SRAM_DIR)/verilog/%.v) \
	  $(RTL_FILES) $(MBIST_EXTRA) tb/$(DESIGN_TOP)_tb.sv +test=$* +period_ns=12.475 2>&1 \
	  | grep -v " Reading \| Writing " > build/bench_$*/run.log
	grep "MBIST cycles\|fault:\|macro pins:\|ERROR\|BENCH" build/bench_$*/run.log
	grep -qx "BENCH PASS" build/bench_$*/run.log
	! grep -q "BENCH FAIL\|ERROR" build/bench_$*/run.log
.PHONY: test-mbist $(MBIST_RUNS:%=bench-%)

# History ring phase across the pause runs of the testbench
# The checks are bound into window_rules beside the locked testbench. They pass
# only if the run stopped the ring for 1,000 cycles and restarted it.
test-ring-phase:
	@echo "== history ring phase through pauses and restarts"
	mkdir -p build/ring_phase
	$(SIMULATE) --top $(DESIGN_TOP)_tb --include tb --threads 4 --work build/ring_phase \
	  $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v $(SRAMS:%=$(SRAM_DIR)/verilog/%.v) \
	  $(RTL_FILES) tests/ring_phase_checks.sv tb/$(DESIGN_TOP)_tb.sv +test=pause +period_ns=12.475 2>&1 \
	  | grep -v " Reading \| Writing " > build/ring_phase/run.log
	grep "ring phase checks\|ERROR\|BENCH" build/ring_phase/run.log
	grep -qx "BENCH PASS" build/ring_phase/run.log
	grep -q "ring phase checks: .* 0 errors" build/ring_phase/run.log
	! grep -q "BENCH FAIL\|ERROR" build/ring_phase/run.log
.PHONY: test-ring-phase

# Run start at the orbit boundaries right after the ring's sweep
# A directed bench of its own beside the locked testbench: orbit strobes in the
# first three crossings in which the run conditions hold after a core reset, and
# around a one-crossing fall of the conditions made by a HOLDOFF write.
# RUN_START_ARGS passes plusargs to the bench.
test-run-start:
	@echo "== run start at the orbit boundaries after the ring's sweep"
	mkdir -p build/run_start
	$(SIMULATE) --top run_start_bench --threads 4 --work build/run_start \
	  $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v $(SRAMS:%=$(SRAM_DIR)/verilog/%.v) \
	  $(RTL_FILES) tests/run_start_bench.sv $(RUN_START_ARGS) 2>&1 \
	  | grep -v " Reading \| Writing " > build/run_start/run.log
	grep "part \|STATUS\|ERROR\|RUN START" build/run_start/run.log
	grep -qx "RUN START PASS" build/run_start/run.log
	! grep -q "RUN START FAIL\|ERROR" build/run_start/run.log
.PHONY: test-run-start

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
# The sign-off configuration names the run-time SRAM LEFs, so they are made first.
early: $(call stamp,07_place) lefs
	$(SIGNOFF) run signoff/$(DESIGN_TOP).toml --early $(FLOW_DIR)/07_place.def

# Floorplan and scan targets
check-floorplan: $(call stamp,07_place)
	python3 scripts/check_floorplan.py --start $(FLOW_DIR)/01_floorplan.def --placed $(FLOW_DIR)/07_place.def

clean-flow:
	rm -rf $(FLOW_DIR)/stamps

# Clock tree, routing and finishing at both corners
export FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TYPICAL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
export ANTENNA_LEFS := $(SRAMS:%=$(FLOW_DIR)/lef/%.lef)
export HANDOFF_DIR := build/handoff
KLAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
MACRO_GDS := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
PYTHON ?= python3

.PHONY: lefs cts groute route finish gds final handoff signoff signoff-timing signoff-layout

# Run-time SRAM LEFs
# The kit's SRAM LEFs state no antenna values. The copies give every input
# a gate area, so that the router protects the nets into them.
LEF_HASH := $(call chain,$(SRAMS),$(MACRO_LEFS))
lefs: $(FLOW_DIR)/lef/$(LEF_HASH).stamp
$(FLOW_DIR)/lef/$(LEF_HASH).stamp:
	@echo "== lefs: SRAM LEFs with the gate area of their inputs"
	mkdir -p $(FLOW_DIR)/lef
	rm -f $(FLOW_DIR)/lef/*.stamp
	for ram in $(SRAMS); do \
	  sed '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $(SRAM_DIR)/lef/$$ram.lef > $(FLOW_DIR)/lef/$$ram.lef; \
	  inputs=$$(grep -c 'DIRECTION INPUT' $(FLOW_DIR)/lef/$$ram.lef); \
	  areas=$$(grep -c 'ANTENNAGATEAREA' $(FLOW_DIR)/lef/$$ram.lef); \
	  echo "$$ram: gate area on $$areas of $$inputs inputs"; \
	  test $$inputs -gt 0 -a $$areas -eq $$inputs; \
	done
	touch $@

# Stages after placement, on the layout thread count
ROUTE_STAGES := 08_cts 09_groute 10_route 11_finish
ROUTE_COMMON := flow/session.tcl flow/stage_report.tcl flow/limits.tcl flow/config.mk $(LAYOUT_HOOKS) $(FUNC_SDC)
08_cts_FILES := flow/sram_drivers.tcl
11_finish_FILES := flow/fill.tcl flow/extract.tcl
$(foreach stage,$(ROUTE_STAGES),\
  $(eval $(stage)_HASH := $(call chain,$(previous_hash) $(LAYOUT_PNR) $(FAST_LIB) $(RC_RULES_DIR) $(LEF_HASH),flow/$(word 2,$(subst _, ,$(stage))).tcl $(ROUTE_COMMON) $($(stage)_FILES)))\
  $(eval previous_hash := $($(stage)_HASH)))

define route_stage_rule
$(call stamp,$(1)): | $(2) $(FLOW_DIR)/lef/$(LEF_HASH).stamp
	@echo "== $(1)"
	mkdir -p $(STAMPS) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	rm -f $(STAMPS)/$(1)-*
	FLOW_IN=$(3) FLOW_OUT=$(FLOW_DIR)/$(1) \
	  $(LAYOUT_PNR) flow/$(word 2,$(subst _, ,$(1))).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
	touch $$@
endef
$(foreach stage,$(ROUTE_STAGES),\
  $(eval $(call route_stage_rule,$(stage),$(previous_stamp),$(previous_db)))\
  $(eval previous_stamp := $(call stamp,$(stage)))\
  $(eval previous_db := $(FLOW_DIR)/$(stage).odb))

cts: $(call stamp,08_cts)
groute: $(call stamp,09_groute)
route: $(call stamp,10_route)
finish: $(call stamp,11_finish)

# GDS merged with the layouts of the cells and SRAMs
GDS_HASH := $(call chain,$(11_finish_HASH),flow/gds.py)
gds: $(STAMPS)/gds-$(GDS_HASH)
$(STAMPS)/gds-$(GDS_HASH): | $(call stamp,11_finish)
	@echo "== gds"
	rm -f $(STAMPS)/gds-*
	cp $(FLOW_DIR)/11_finish.def $(FLOW_DIR)/final.def
	cp $(FLOW_DIR)/11_finish.v $(FLOW_DIR)/final.v
	$(PYTHON) flow/gds.py --def $(FLOW_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(ANTENNA_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) \
	  --top $(DESIGN_TOP) --out $(FLOW_DIR)/final.gds 2>&1 | tee $(FLOW_DIR)/logs/gds.log
	touch $@

# Routed timing by mode and corner, and the clock tree by corner, each
# corner in a session of its own
CORNER_LIBS := slow:$(SLOW_LIB) fast:$(FAST_LIB) typical:$(TYPICAL_LIB)
FINAL_HASH := $(call chain,$(11_finish_HASH),flow/timing.tcl flow/clock_report.tcl $(SHIFT_SDC))
final: gds $(STAMPS)/final-$(FINAL_HASH)
$(STAMPS)/final-$(FINAL_HASH): | $(call stamp,11_finish)
	@echo "== routed timing and clock tree"
	rm -f $(STAMPS)/final-*
	for entry in $(CORNER_LIBS); do \
	  corner=$${entry%%:*}; \
	  for mode in func shift; do \
	    [ $$corner = typical ] && continue; \
	    MODE=$$mode CORNER=$$corner CORNER_LIB=$${entry#*:} FLOW_IN=$(FLOW_DIR)/11_finish.odb \
	      SPEF=$(FLOW_DIR)/11_finish_$$corner.spef \
	      $(LAYOUT_PNR) flow/timing.tcl 2>&1 | tee $(FLOW_DIR)/logs/timing_$${mode}_$$corner.log; \
	  done; \
	  CORNER=$$corner CORNER_LIB=$${entry#*:} FLOW_IN=$(FLOW_DIR)/11_finish.odb \
	    SPEF=$(FLOW_DIR)/11_finish_$$corner.spef REPORT=$(FLOW_DIR)/reports/clock_$$corner.txt \
	    $(LAYOUT_PNR) flow/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/clock_$$corner.log; \
	done
	touch $@

# Hand-off views: GDS, LEF abstract, a timing model and SPEF per corner,
# netlist, and constraints by mode
HANDOFF_HASH := $(call chain,$(GDS_HASH),flow/views.tcl flow/abstract.tcl flow/handoff_check.tcl scripts/handoff_ports.py $(SHIFT_SDC))
handoff: $(STAMPS)/handoff-$(HANDOFF_HASH)
$(STAMPS)/handoff-$(HANDOFF_HASH): | $(STAMPS)/gds-$(GDS_HASH)
	@echo "== hand-off views"
	rm -f $(STAMPS)/handoff-*
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN_TOP).v
	for entry in $(CORNER_LIBS); do \
	  corner=$${entry%%:*}; \
	  cp $(FLOW_DIR)/11_finish_$$corner.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.spef; \
	  CORNER=$$corner CORNER_LIB=$${entry#*:} FLOW_IN=$(FLOW_DIR)/11_finish.odb \
	    SPEF=$(FLOW_DIR)/11_finish_$$corner.spef \
	    $(LAYOUT_PNR) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/views_$$corner.log; \
	done
	for mode in func shift; do \
	  MODE=$$mode FLOW_IN=$(FLOW_DIR)/11_finish.odb SPEF=$(FLOW_DIR)/11_finish_slow.spef \
	    $(LAYOUT_PNR) flow/abstract.tcl 2>&1 | tee $(FLOW_DIR)/logs/abstract_$$mode.log; \
	done
	ls -l $(HANDOFF_DIR)
	$(call handoff_check,$(HANDOFF_DIR),$(FLOW_DIR))
	touch $@

# Read each hand-off SDC on the hand-off netlist, and the abstract and the
# timing models against the netlist's ports
define handoff_check
	for mode in func shift; do \
	  HANDOFF_DIR=$(1) MODE=$$mode $(LAYOUT_PNR) flow/handoff_check.tcl 2>&1 | tee $(2)/logs/handoff_check_$$mode.log; \
	done
	$(PYTHON) scripts/handoff_ports.py --netlist $(1)/$(DESIGN_TOP).v --top $(DESIGN_TOP) --lef $(1)/$(DESIGN_TOP).lef \
	  --lib $(foreach corner,slow typical fast,$(1)/$(DESIGN_TOP)_$(corner).lib) 2>&1 | tee $(2)/logs/handoff_ports.log
endef

# Sign-off from a clean checkout of the committed project: the frozen block and
# its change order, each with the project's own checks on its routed design; all
# run, and any failure fails it
# After a change that moves the recorded figures, give SIGNOFF_RECORD=--record
# and commit the checkout's runs/signoff.csv. The hand-off views of both are
# built in the same checkout, under build/checkout/build/.
SIGNOFF_CHECKOUT := build/checkout
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
SIGNOFF_LEVELS := full: eco:_eco
# The two sign-offs run side by side on seven cores each, and one after the other
# when they record, since each writes runs/signoff.csv. SIGNOFF_PARALLEL caps how
# many run at once: three side by side on five cores each outgrew the machine's
# 47 GB, and the routing check of one was killed for memory.
SIGNOFF_JOBS := 7
SIGNOFF_PARALLEL := 2
signoff:
	rm -rf $(SIGNOFF_CHECKOUT)
	git clone --quiet . $(SIGNOFF_CHECKOUT)
	git -C $(SIGNOFF_CHECKOUT) log -1 --format='sign-off checkout at %H'
	$(MAKE) -C $(SIGNOFF_CHECKOUT) final eco-final
	status=0; \
	( for stage in final eco; do \
	    $(MAKE) -C $(SIGNOFF_CHECKOUT) project-checks CHECK_STAGE=$$stage || exit 1; \
	  done; \
	  $(MAKE) -C $(SIGNOFF_CHECKOUT) handoff eco-handoff ) > $(CURDIR)/build/signoff_checks.log 2>&1 & checks=$$!; \
	pids=(); \
	for level in $(SIGNOFF_LEVELS); do \
	  out=$${level%%:*}; suffix=$${level#*:}; \
	  if [ $${#pids[@]} -ge $(if $(SIGNOFF_RECORD),1,$(SIGNOFF_PARALLEL)) ]; then \
	    wait -n -p finished "$${pids[@]}" || status=1; \
	    left=(); for pid in "$${pids[@]}"; do [ $$pid = $$finished ] || left+=($$pid); done; pids=("$${left[@]}"); \
	  fi; \
	  (cd $(SIGNOFF_CHECKOUT) && $(SIGNOFF) run signoff/$(DESIGN_TOP)$$suffix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    --out $(CURDIR)/build/signoff_$$out > $(CURDIR)/build/signoff_$$out.log 2>&1) & \
	  pids+=($$!); \
	done; \
	for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	wait $$checks || status=1; \
	cat $(CURDIR)/build/signoff_checks.log; \
	cat $(foreach level,$(SIGNOFF_LEVELS),$(CURDIR)/build/signoff_$(firstword $(subst :, ,$(level))).log); \
	exit $$status

# The same with sign-off's release bars, under which nothing may be open
release:
	$(MAKE) signoff SIGNOFF_RELEASE=--release
	$(MAKE) -C $(SIGNOFF_CHECKOUT) compare-release-1-3
.PHONY: release

# Hand-off views of an earlier release, built from its commit
# The release's make runs with an empty environment, since this make exports its own
# settings, such as the list of RTL files, which the earlier release does not share.
define release_views
$(1)/build/handoff_eco/$(DESIGN_TOP).lef:
	rm -rf $(1)
	git clone --quiet . $(1)
	git -C $(1) checkout --quiet $(2)
	env -i PATH="$$$$PATH" HOME="$$$$HOME" PDK_ROOT="$$(PDK_ROOT)" $$(if $$(PYTHON_EXE),PYTHON_EXE="$$(PYTHON_EXE)") \
	  $$(MAKE) -C $(1) handoff eco-handoff
endef

# Drop-in comparison with release 1.0: both view sets against its views
RELEASE_1_0 := 0595f9f
RELEASE_1_0_CHECKOUT := build/release_1_0
$(eval $(call release_views,$(RELEASE_1_0_CHECKOUT),$(RELEASE_1_0)))

compare-release-1-0: handoff eco-handoff $(RELEASE_1_0_CHECKOUT)/build/handoff_eco/$(DESIGN_TOP).lef
	@echo "== drop-in comparison with release 1.0 ($(RELEASE_1_0))"
	$(PYTHON) scripts/compare_releases.py $(RELEASE_1_0_CHECKOUT)/build/handoff build/handoff
	$(PYTHON) scripts/compare_releases.py $(RELEASE_1_0_CHECKOUT)/build/handoff_eco build/handoff_eco
.PHONY: compare-release-1-0

# Drop-in comparison with release 1.1: both view sets against its views
RELEASE_1_1 := 34c0d88
RELEASE_1_1_CHECKOUT := build/release_1_1
$(eval $(call release_views,$(RELEASE_1_1_CHECKOUT),$(RELEASE_1_1)))

compare-release-1-1: handoff eco-handoff $(RELEASE_1_1_CHECKOUT)/build/handoff_eco/$(DESIGN_TOP).lef
	@echo "== drop-in comparison with release 1.1 ($(RELEASE_1_1))"
	$(PYTHON) scripts/compare_releases.py $(RELEASE_1_1_CHECKOUT)/build/handoff build/handoff
	$(PYTHON) scripts/compare_releases.py $(RELEASE_1_1_CHECKOUT)/build/handoff_eco build/handoff_eco
.PHONY: compare-release-1-1

# Drop-in comparison with release 1.2: both view sets against its frozen block
# and change order
RELEASE_1_2 := 868c0a0
RELEASE_1_2_CHECKOUT := build/release_1_2
$(eval $(call release_views,$(RELEASE_1_2_CHECKOUT),$(RELEASE_1_2)))

compare-release-1-2: handoff eco-handoff $(RELEASE_1_2_CHECKOUT)/build/handoff_eco/$(DESIGN_TOP).lef
	@echo "== drop-in comparison with release 1.2 ($(RELEASE_1_2))"
	$(PYTHON) scripts/compare_releases.py $(RELEASE_1_2_CHECKOUT)/build/handoff build/handoff
	$(PYTHON) scripts/compare_releases.py $(RELEASE_1_2_CHECKOUT)/build/handoff_eco build/handoff_eco
.PHONY: compare-release-1-2

# Drop-in comparison with release 1.3: both view sets against its frozen block
# and change order
RELEASE_1_3 := 844fe01
RELEASE_1_3_CHECKOUT := build/release_1_3
$(eval $(call release_views,$(RELEASE_1_3_CHECKOUT),$(RELEASE_1_3)))

compare-release-1-3: handoff eco-handoff $(RELEASE_1_3_CHECKOUT)/build/handoff_eco/$(DESIGN_TOP).lef
	@echo "== drop-in comparison with release 1.3 ($(RELEASE_1_3))"
	$(PYTHON) scripts/compare_releases.py $(RELEASE_1_3_CHECKOUT)/build/handoff build/handoff
	$(PYTHON) scripts/compare_releases.py $(RELEASE_1_3_CHECKOUT)/build/handoff_eco build/handoff_eco
.PHONY: compare-release-1-3

# Sign-off groups of the working layout, while iterating
signoff-timing: final
	$(SIGNOFF) run signoff/$(DESIGN_TOP).toml --only slack,electrical,clocks,sdc,constrained,exceptions --out build/signoff_timing

signoff-layout: final
	$(SIGNOFF) run signoff/$(DESIGN_TOP).toml --only placement,macros,grid,routing,antenna --out build/signoff_layout

# Project checks
# The project's own scripts for the targets that sign-off does not measure. They
# read the placed design by default; CHECK_STAGE=cts reads the clock tree
# stage's, with estimated wires, and CHECK_STAGE=final the routed one.
CHECK_STAGE ?= placed
CHECK_DESIGN := design.json
CHECKS_DIR ?= build/checks
SIMULATE ?= tools/simulate.sh
CHECK_LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
CELL_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_MODELS := --cell-models $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v \
                --sram-models $(SRAMS:%=$(SRAM_DIR)/verilog/%.v)
CHECK_TOOLS := SIM="$(SIM)" SIMULATE="$(SIMULATE)" PNR="$(PNR)"
ifeq ($(CHECK_STAGE),final)
CHECK_NETLIST := $(FLOW_DIR)/final.v
CHECK_DEF := $(FLOW_DIR)/final.def
CHECK_DB := $(FLOW_DIR)/11_finish.odb
CHECK_PARASITICS := --spef $(FLOW_DIR)/11_finish_typical.spef
CHECK_SLOW_PARASITICS := --spef $(FLOW_DIR)/11_finish_slow.spef
else ifeq ($(CHECK_STAGE),placed)
CHECK_NETLIST := $(FLOW_DIR)/07_place.v
CHECK_DEF := $(FLOW_DIR)/07_place.def
CHECK_DB := $(FLOW_DIR)/07_place.odb
CHECK_PARASITICS :=
CHECK_SLOW_PARASITICS :=
else ifeq ($(CHECK_STAGE),cts)
CHECK_NETLIST := $(FLOW_DIR)/08_cts.v
CHECK_DEF := $(FLOW_DIR)/08_cts.def
CHECK_DB := $(FLOW_DIR)/08_cts.odb
CHECK_PARASITICS :=
CHECK_SLOW_PARASITICS :=
else ifeq ($(CHECK_STAGE),eco)
CHECK_NETLIST := $(ECO_DIR)/final.v
CHECK_DEF := $(ECO_DIR)/final.def
CHECK_DB := $(ECO_DIR)/12_eco.odb
CHECK_PARASITICS := --spef $(ECO_DIR)/12_eco_typical.spef
CHECK_SLOW_PARASITICS := --spef $(ECO_DIR)/12_eco_slow.spef
else
$(error CHECK_STAGE must be placed, cts, final or eco)
endif
PROJECT_CHECKS := gated-flops idle-power scan-shift xprop outline sram-read
ifeq ($(CHECK_STAGE),eco)
PROJECT_CHECKS += banned-cells
endif

.PHONY: project-checks check-gated-flops check-idle-power check-scan-shift check-xprop check-outline \
        check-sram-read check-banned-cells

# Run them all, and fail at the end if any failed
project-checks:
	@failed=""; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check CHECK_STAGE=$(CHECK_STAGE) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks on the $(CHECK_STAGE) design failed:$$failed"; exit 1; fi; \
	echo "project checks on the $(CHECK_STAGE) design passed"

check-gated-flops:
	@echo "== clock-gated core flops, $(CHECK_STAGE) netlist"
	$(PYTHON) scripts/gated_flops.py $(CHECK_NETLIST) --lef $(CHECK_LEFS)

check-idle-power: views
	@echo "== paused-run power, $(CHECK_STAGE) netlist"
	$(CHECK_TOOLS) $(PYTHON) scripts/idle_power.py $(CHECK_NETLIST) --db $(CHECK_DB) $(CHECK_PARASITICS) --design $(CHECK_DESIGN) \
	  --lef $(CHECK_LEFS) $(CHECK_MODELS) --threads $(THREADS) --work $(CHECKS_DIR)/idle_power_$(CHECK_STAGE)

# Decoupling capacitance of the final netlist's decap cells
decap-capacitance:
	@echo "== decoupling capacitance, $(CHECK_STAGE) netlist"
	$(PYTHON) scripts/decap_capacitance.py $(CHECK_NETLIST) --work $(CHECKS_DIR)/decap_$(CHECK_STAGE) \
	  --models $(PDK_ROOT)/sky130A/libs.tech/combined/sky130.lib.spice \
	  --cells $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
.PHONY: decap-capacitance

# Split the paused and full-load figures of the last paused-power run by cause
paused-power-split: views
	@echo "== paused-run power by cause, $(CHECK_STAGE) netlist"
	for window in idle load; do \
	  POWER_DB=$(CHECK_DB) POWER_SPEF=$(word 2,$(CHECK_PARASITICS)) \
	  POWER_SAIF=$(CHECKS_DIR)/idle_power_$(CHECK_STAGE)/$${window}_pins.saif POWER_SCOPE=$(DESIGN_TOP)_tb/dut \
	  POWER_CELLS=$(CHECKS_DIR)/idle_power_$(CHECK_STAGE)/$${window}_cells.txt \
	    $(PNR) scripts/power_by_cell.tcl > $(CHECKS_DIR)/idle_power_$(CHECK_STAGE)/$${window}_cells.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/paused_power_split.py $(CHECK_NETLIST) --lef $(CHECK_LEFS) \
	  --idle-cells $(CHECKS_DIR)/idle_power_$(CHECK_STAGE)/idle_cells.txt \
	  --load-cells $(CHECKS_DIR)/idle_power_$(CHECK_STAGE)/load_cells.txt \
	  --idle-saif $(CHECKS_DIR)/idle_power_$(CHECK_STAGE)/idle_nets.saif \
	  | tee $(CHECKS_DIR)/idle_power_$(CHECK_STAGE)/split.txt
.PHONY: paused-power-split

check-scan-shift:
	@echo "== scan shift through every chain, $(CHECK_STAGE) netlist"
	$(CHECK_TOOLS) $(PYTHON) scripts/scan_shift.py $(CHECK_NETLIST) --lef $(CHECK_LEFS) $(CHECK_MODELS) \
	  --threads $(THREADS) --work $(CHECKS_DIR)/scan_shift_$(CHECK_STAGE)

check-xprop:
	@echo "== unknown control outputs after reset, $(CHECK_STAGE) netlist"
	$(CHECK_TOOLS) $(PYTHON) scripts/xprop.py $(CHECK_NETLIST) --lef $(CHECK_LEFS) $(CHECK_MODELS) \
	  --threads $(THREADS) --work $(CHECKS_DIR)/xprop_$(CHECK_STAGE)

check-outline:
	@echo "== outline and utilization, starting and $(CHECK_STAGE) DEF"
	$(PYTHON) scripts/outline.py $(FLOW_DIR)/01_floorplan.def --start --lef $(CHECK_LEFS)
	$(PYTHON) scripts/outline.py $(CHECK_DEF) --lef $(CHECK_LEFS)

check-sram-read: views
	@echo "== SRAM half-cycle reads at the slow corner, $(CHECK_STAGE) database"
	$(CHECK_TOOLS) $(PYTHON) scripts/sram_read_margin.py --db $(CHECK_DB) $(CHECK_SLOW_PARASITICS) \
	  --work $(CHECKS_DIR)/sram_read_$(CHECK_STAGE)

check-banned-cells:
	@echo "== cells that the kit update bans, $(CHECK_STAGE) netlist"
	$(PYTHON) scripts/banned_cells.py $(CHECK_NETLIST) --banned $(ECO_BANNED_CELLS)

# Layout picture for the README
# doc/layout.png is generated from the final DEF by this target and committed.
doc-picture: final
	@echo "== README picture from the final layout"
	mkdir -p $(FLOW_DIR)/doc_picture
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(FLOW_DIR)/final.def PICTURE=$(FLOW_DIR)/doc_picture/layout.png PICTURE_WIDTH=800 \
	  timeout 600 $(VIEWER) flow/picture.tcl 2>&1 | tee $(FLOW_DIR)/logs/doc_picture.log
	cp $(FLOW_DIR)/doc_picture/layout.png doc/layout.png
.PHONY: doc-picture

# Picture of the spare groups for the specification
# doc/spares.png is generated by this target from the final DEF with every cell
# but the spares taken out, and committed.
doc-spare-picture: final
	@echo "== picture of the spare cell groups"
	mkdir -p $(FLOW_DIR)/doc_picture
	$(PYTHON) scripts/spare_picture_def.py $(FLOW_DIR)/final.def $(FLOW_DIR)/doc_picture/spares.def
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(FLOW_DIR)/doc_picture/spares.def PICTURE=$(FLOW_DIR)/doc_picture/spares.png \
	  PICTURE_WIDTH=1600 PICTURE_CELLS=1 timeout 600 $(VIEWER) flow/picture.tcl 2>&1 | tee $(FLOW_DIR)/logs/doc_spare_picture.log
	cp $(FLOW_DIR)/doc_picture/spares.png doc/spares.png
.PHONY: doc-spare-picture


# Change order
# The kit update bans some cells and raises the capacitance of met1 to met3.
# It is taken as an ECO on the frozen routed database, which the targets
# above rebuild; nothing above reads what is made here.
ECO_STAMPS := $(ECO_DIR)/stamps
export ECO_KIT_DIR := $(ECO_DIR)/kit
export ECO_BANNED_CELLS := sky130_fd_sc_hd__a2111o_* sky130_fd_sc_hd__a2111oi_* sky130_fd_sc_hd__o2111a_* \
  sky130_fd_sc_hd__o2111ai_* sky130_fd_sc_hd__mux4_* sky130_fd_sc_hd__dlygate4sd1_1
ECO_HANDOFF_DIR := build/handoff_eco

.PHONY: eco-kit eco eco-gds eco-final eco-handoff eco-signoff

# Kit update: extraction rules and layer RC with the heavier wires
ECO_KIT_HASH := $(call chain,kit,eco/kit_update.py $(PLATFORM_DIR)/setRC.tcl \
  $(foreach corner,min nom max,$(RC_RULES_DIR)/rules.openrcx.sky130A.$(corner).calibre))
eco-kit: $(ECO_KIT_DIR)/$(ECO_KIT_HASH).stamp
$(ECO_KIT_DIR)/$(ECO_KIT_HASH).stamp:
	@echo "== kit update: met1 to met3 capacitance"
	rm -rf $(ECO_KIT_DIR)
	$(PYTHON) eco/kit_update.py --rules-dir $(RC_RULES_DIR) --layer-rc $(PLATFORM_DIR)/setRC.tcl --out $(ECO_KIT_DIR)
	touch $@

# The ECO on the frozen layout
ECO_HASH := $(call chain,$(11_finish_HASH) $(ECO_KIT_HASH) $(ECO_BANNED_CELLS),flow/eco.tcl flow/fill.tcl flow/extract.tcl $(ROUTE_COMMON))
eco: $(ECO_STAMPS)/eco-$(ECO_HASH)
$(ECO_STAMPS)/eco-$(ECO_HASH): | $(call stamp,11_finish) $(ECO_KIT_DIR)/$(ECO_KIT_HASH).stamp
	@echo "== change order on the frozen layout"
	mkdir -p $(ECO_STAMPS) $(ECO_DIR)/logs $(ECO_DIR)/reports
	rm -f $(ECO_STAMPS)/*
	FLOW_DIR=$(ECO_DIR) FLOW_IN=$(FLOW_DIR)/11_finish.odb FLOW_OUT=$(ECO_DIR)/12_eco \
	  $(LAYOUT_PNR) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/logs/12_eco.log
	touch $@

# GDS of the ECO
ECO_GDS_HASH := $(call chain,$(ECO_HASH),flow/gds.py)
eco-gds: $(ECO_STAMPS)/gds-$(ECO_GDS_HASH)
$(ECO_STAMPS)/gds-$(ECO_GDS_HASH): | $(ECO_STAMPS)/eco-$(ECO_HASH)
	@echo "== gds of the change order"
	cp $(ECO_DIR)/12_eco.def $(ECO_DIR)/final.def
	cp $(ECO_DIR)/12_eco.v $(ECO_DIR)/final.v
	$(PYTHON) flow/gds.py --def $(ECO_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(ANTENNA_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) \
	  --top $(DESIGN_TOP) --out $(ECO_DIR)/final.gds 2>&1 | tee $(ECO_DIR)/logs/gds.log
	touch $@

# Routed timing of the ECO by mode and corner, on the kit update's wires
ECO_FINAL_HASH := $(call chain,$(ECO_HASH),flow/timing.tcl flow/clock_report.tcl $(SHIFT_SDC))
eco-final: eco-gds $(ECO_STAMPS)/final-$(ECO_FINAL_HASH)
$(ECO_STAMPS)/final-$(ECO_FINAL_HASH): | $(ECO_STAMPS)/eco-$(ECO_HASH)
	@echo "== routed timing and clock tree of the change order"
	for entry in $(CORNER_LIBS); do \
	  corner=$${entry%%:*}; \
	  for mode in func shift; do \
	    [ $$corner = typical ] && continue; \
	    FLOW_DIR=$(ECO_DIR) MODE=$$mode CORNER=$$corner CORNER_LIB=$${entry#*:} FLOW_IN=$(ECO_DIR)/12_eco.odb \
	      SPEF=$(ECO_DIR)/12_eco_$$corner.spef \
	      $(LAYOUT_PNR) flow/timing.tcl 2>&1 | tee $(ECO_DIR)/logs/timing_$${mode}_$$corner.log; \
	  done; \
	  FLOW_DIR=$(ECO_DIR) CORNER=$$corner CORNER_LIB=$${entry#*:} FLOW_IN=$(ECO_DIR)/12_eco.odb \
	    SPEF=$(ECO_DIR)/12_eco_$$corner.spef REPORT=$(ECO_DIR)/reports/clock_$$corner.txt \
	    $(LAYOUT_PNR) flow/clock_report.tcl 2>&1 | tee $(ECO_DIR)/logs/clock_$$corner.log; \
	done
	touch $@

# Hand-off views of the ECO
ECO_HANDOFF_HASH := $(call chain,$(ECO_GDS_HASH),flow/views.tcl flow/abstract.tcl flow/handoff_check.tcl scripts/handoff_ports.py $(SHIFT_SDC))
eco-handoff: $(ECO_STAMPS)/handoff-$(ECO_HANDOFF_HASH)
$(ECO_STAMPS)/handoff-$(ECO_HANDOFF_HASH): | $(ECO_STAMPS)/gds-$(ECO_GDS_HASH)
	@echo "== hand-off views of the change order"
	rm -rf $(ECO_HANDOFF_DIR)
	mkdir -p $(ECO_HANDOFF_DIR)
	cp $(ECO_DIR)/final.gds $(ECO_HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(ECO_DIR)/final.v $(ECO_HANDOFF_DIR)/$(DESIGN_TOP).v
	for entry in $(CORNER_LIBS); do \
	  corner=$${entry%%:*}; \
	  cp $(ECO_DIR)/12_eco_$$corner.spef $(ECO_HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.spef; \
	  HANDOFF_DIR=$(ECO_HANDOFF_DIR) CORNER=$$corner CORNER_LIB=$${entry#*:} FLOW_IN=$(ECO_DIR)/12_eco.odb \
	    SPEF=$(ECO_DIR)/12_eco_$$corner.spef \
	    $(LAYOUT_PNR) flow/views.tcl 2>&1 | tee $(ECO_DIR)/logs/views_$$corner.log; \
	done
	for mode in func shift; do \
	  HANDOFF_DIR=$(ECO_HANDOFF_DIR) MODE=$$mode FLOW_IN=$(ECO_DIR)/12_eco.odb SPEF=$(ECO_DIR)/12_eco_slow.spef \
	    $(LAYOUT_PNR) flow/abstract.tcl 2>&1 | tee $(ECO_DIR)/logs/abstract_$$mode.log; \
	done
	ls -l $(ECO_HANDOFF_DIR)
	$(call handoff_check,$(ECO_HANDOFF_DIR),$(ECO_DIR))
	touch $@

# Sign-off groups of the working ECO
eco-signoff: eco-final
	$(SIGNOFF) run signoff/$(DESIGN_TOP)_eco.toml --out build/signoff_eco



# Extraction correlation
# The flow's parasitics of the routed frozen block against sign-off's, by net
# and by their timing. Sign-off's come from its own parasitics check on the same
# final DEF, run into a folder of this target's.
XCORR_DIR := build/xcorr
SIGNOFF_SPEF_DIR := $(XCORR_DIR)/signoff_parasitics/parasitics

.PHONY: extraction-correlation

extraction-correlation: final
	@echo "== extraction correlation of the routed frozen block, flow against sign-off"
	$(SIGNOFF) run signoff/$(DESIGN_TOP).toml --only parasitics --out $(XCORR_DIR)/signoff_parasitics
	PNR="$(PNR)" $(PYTHON) scripts/extraction_correlation.py --db $(FLOW_DIR)/11_finish.odb --def $(FLOW_DIR)/final.def \
	  --signoff-report $(XCORR_DIR)/signoff_parasitics/report.json \
	  --corner slow $(FLOW_DIR)/11_finish_slow.spef $(SIGNOFF_SPEF_DIR)/ss_100C_1v60.spef $(SLOW_LIB) \
	  --corner fast $(FLOW_DIR)/11_finish_fast.spef $(SIGNOFF_SPEF_DIR)/ff_n40C_1v95.spef $(FAST_LIB) \
	  --corner typical $(FLOW_DIR)/11_finish_typical.spef $(SIGNOFF_SPEF_DIR)/tt_025C_1v80.spef $(TYPICAL_LIB) \
	  --slew-margin $(ECO_SLEW_MARGIN) --work $(XCORR_DIR)/correlation 2>&1 | tee $(XCORR_DIR)/correlation.txt

# Worst paths of the self-test at each corner, on the frozen block and the change order
selftest-paths:
	@echo "== self-test paths"
	mkdir -p $(FLOW_DIR)/reports $(ECO_DIR)/reports
	for level in flow:$(FLOW_DIR)/11_finish eco:$(ECO_DIR)/12_eco; do \
	  stem=$${level#*:}; name=$${level%%:*}; \
	  for entry in slow:$(SLOW_LIB) fast:$(FAST_LIB); do \
	    corner=$${entry%%:*}; \
	    CORNER=$$corner CORNER_LIB=$${entry#*:} FLOW_IN=$$stem.odb SPEF=$${stem}_$$corner.spef \
	      REPORT=build/selftest_paths_$${name}_$$corner.txt \
	      $(PNR) scripts/selftest_paths.tcl > build/selftest_paths_$${name}_$$corner.log 2>&1 || exit 1; \
	    cat build/selftest_paths_$${name}_$$corner.txt; \
	  done; \
	done
.PHONY: selftest-paths
