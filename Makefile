SHELL := /bin/bash
SHADOW_ENTRIES ?= 128

# CONFIG names the layout: spc is the release, spc_compact the compact
# derivative of the same netlist, with its settings in flow/spc_compact.tcl,
# and spc_fast the 1.0 GHz grade in the release's outline, synthesized on
# its own, with its settings in flow/spc_fast.tcl.
CONFIG ?= spc
export SPC_CONFIG := $(CONFIG)
BUILD := build/$(CONFIG)
LOGS := $(BUILD)/logs
# OpenROAD runs 8 threads for the release and the fast grade and 7 for the
# compact derivative (flow/spc_setup.tcl, flow/spc_compact.tcl), each held to
# cores of its own.
ifneq ($(filter spc spc_fast,$(CONFIG)),)
CPUS ?= 7-14
else
CPUS ?= 0-6
endif
OPENROAD := taskset -c $(CPUS) openroad -no_init -exit
export FLOW_HOME ?= /opt/orfs/flow

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(wildcard constraints/*.sdc)
SETUP := flow/spc_setup.tcl flow/lib.tcl $(wildcard flow/$(CONFIG).tcl)
STAGE_CHECKS := flow/repair.tcl flow/modes.tcl flow/mode_check.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place_gp place cts route gds signoff early gpl-check check-floorplan image clean FORCE

all: place

# CONTENT STAMPS
# Each stage depends on a file holding the hashes of its inputs. The file is
# rewritten only when a hash changes, so a stage reruns when the content of
# its inputs changes and not when only their dates do (a fresh checkout).
define stamp
	@mkdir -p $(BUILD) $(LOGS)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# SYNTHESIS
ifneq ($(filter spc spc_fast,$(CONFIG)),)
$(BUILD)/1_synth.inputs: FORCE
	$(call stamp,$(RTL) flow/synth.tcl flow/spc_setup.tcl $(wildcard flow/$(CONFIG).tcl),SHADOW_ENTRIES=$(SHADOW_ENTRIES))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	SYNTH_OUT=$@ SHADOW_ENTRIES=$(SHADOW_ENTRIES) yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -A3 "Chip area for top module" $(BUILD)/1_synth_stat.txt

else
# A derivative lays out the release's netlist. It is made here only when it
# is missing, so that the two flows can run side by side once it exists.
$(BUILD)/1_synth.v: build/spc/1_synth.v
	@mkdir -p $(BUILD) $(LOGS)
	cp $< $@

build/spc/1_synth.v:
	$(MAKE) CONFIG=spc synth
endif

synth: $(BUILD)/1_synth.v

# FLOORPLAN, SCAN SWAP, PINS AND POWER GRID
$(BUILD)/2_floorplan.inputs: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl flow/pdn.tcl $(SETUP) $(SDC))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 \
	  || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@grep "^stage=" $(LOGS)/2_floorplan.log

floorplan: $(BUILD)/2_floorplan.odb

# GLOBAL PLACEMENT
# The fast grade is a drop-in for the release and takes its pins from the
# release's global placement (flow/spc_fast.tcl), which is made here only
# when it is missing.
ifeq ($(CONFIG),spc_fast)
PIN_REFERENCE := build/spc/3_place_gp.odb
build/spc/3_place_gp.odb:
	$(MAKE) CONFIG=spc place_gp
endif

$(BUILD)/3_place_gp.inputs: $(BUILD)/2_floorplan.odb $(PIN_REFERENCE) FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(PIN_REFERENCE) flow/place_gp.tcl flow/spares.tcl $(SETUP) $(SDC))

$(BUILD)/3_place_gp.odb: $(BUILD)/3_place_gp.inputs
	$(OPENROAD) flow/place_gp.tcl > $(LOGS)/3_place_gp.log 2>&1 \
	  || { tail -20 $(LOGS)/3_place_gp.log; exit 1; }
	@grep "^stage=" $(LOGS)/3_place_gp.log

place_gp: $(BUILD)/3_place_gp.odb

# REPAIR AND DETAILED PLACEMENT
$(BUILD)/3_place.inputs: $(BUILD)/3_place_gp.odb FORCE
	$(call stamp,$(BUILD)/3_place_gp.odb flow/place.tcl $(SETUP) $(SDC))

$(BUILD)/3_place.odb: $(BUILD)/3_place.inputs
	$(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 \
	  || { tail -20 $(LOGS)/3_place.log; exit 1; }
	@grep "^stage=" $(LOGS)/3_place.log

place: $(BUILD)/3_place.odb

# SCAN CHAINS AND CLOCK TREE
$(BUILD)/4_cts.inputs: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb flow/cts.tcl flow/clock_balance.tcl flow/scan.tcl $(STAGE_CHECKS) $(SETUP) $(SDC))

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.inputs
	$(OPENROAD) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 \
	  || { tail -20 $(LOGS)/4_cts.log; exit 1; }
	@grep -E "^(stage=|modes:)" $(LOGS)/4_cts.log

cts: $(BUILD)/4_cts.odb

# ROUTING, FILL AND SLEW ON EXTRACTED WIRES
$(BUILD)/6_final.inputs: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb flow/route.tcl flow/slew.tcl flow/slew_check.tcl flow/slew_repair.tcl flow/route_edit.tcl flow/route_session.tcl $(STAGE_CHECKS) $(SETUP) $(SDC))

$(BUILD)/6_final.odb: $(BUILD)/6_final.inputs
	$(OPENROAD) flow/route.tcl > $(LOGS)/6_route.log 2>&1 \
	  || { tail -20 $(LOGS)/6_route.log; exit 1; }
	@grep -E "^(stage=|modes:)" $(LOGS)/6_route.log
	$(OPENROAD) flow/slew.tcl > $(LOGS)/6_slew.log 2>&1 \
	  || { tail -20 $(LOGS)/6_slew.log; exit 1; }
	@grep -E "^(slew:|modes:)" $(LOGS)/6_slew.log
	@if ls $(BUILD)/slew_nets_*.txt > /dev/null 2>&1; then \
	  $(OPENROAD) flow/slew_repair.tcl > $(LOGS)/6_slew_repair.log 2>&1 || { tail -20 $(LOGS)/6_slew_repair.log; exit 1; }; \
	  grep -E "^slew repair:" $(LOGS)/6_slew_repair.log; \
	  SLEW_FINAL=1 $(OPENROAD) flow/slew.tcl > $(LOGS)/6_slew_final.log 2>&1 || { tail -20 $(LOGS)/6_slew_final.log; exit 1; }; \
	  grep -E "^(slew:|modes:)" $(LOGS)/6_slew_final.log; \
	fi

route: $(BUILD)/6_final.odb

# GDS
$(BUILD)/6_final_gds.inputs: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(BUILD)/6_final.odb $(BUILD)/6_final.def flow/gds.py)

$(BUILD)/6_final.gds: $(BUILD)/6_final_gds.inputs
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ > $(LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/6_gds.log; exit 1; }

gds: $(BUILD)/6_final.gds

# SIGN-OFF
# The three layouts are built to GDS with their B revisions and views, and
# every level is signed off and checked (scripts/signoff.sh runs the fast
# grade's layout beside the first two lanes). Outside CI: it takes hours.
# A layout that fails still leaves the others' levels to be signed off, and
# the failure is counted at the end. A release is
#   make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1
# (scripts/signoff.sh says how the flags reach each level).
# Memory: a detailed route peaked at 20.0 GB (spc) and 18.1 GB (spc_compact),
# an ECO's at 18.2 GB. At most two layouts run at once, so at most two of
# these meet (38 GB).
signoff:
	$(MAKE) CONFIG=spc synth eco-synth place_gp
	$(MAKE) CONFIG=spc_fast synth eco-synth
	mkdir -p build/signoff
	rm -f build/signoff/layouts_failed
	$(MAKE) -k -j2 layout-spc layout-spc_compact || touch build/signoff/layouts_failed
	scripts/signoff.sh

.PHONY: layout-spc layout-spc_compact layout-spc_fast
layout-spc layout-spc_compact layout-spc_fast: layout-%:
	$(MAKE) CONFIG=$* gds
	$(MAKE) CONFIG=$* eco-synth eco
	$(MAKE) CONFIG=$* views-all

# CHECKS
# The CI flow: synthesis through global placement, then each mode's
# constraints, the macros and the supplies on the global placement.
gpl-check: $(BUILD)/3_place_gp.odb
	CHECK_DATABASE=$(BUILD)/3_place_gp.odb CHECK_MODE=func $(OPENROAD) flow/gpl_check.tcl 2>&1 | tee $(LOGS)/gpl_check_func.log | grep -E "^(FAIL|PASS|note)"; exit $${PIPESTATUS[0]}
	CHECK_DATABASE=$(BUILD)/3_place_gp.odb CHECK_MODE=shift $(OPENROAD) flow/gpl_check.tcl 2>&1 | tee $(LOGS)/gpl_check_shift.log | grep -E "^(FAIL|PASS|note)"; exit $${PIPESTATUS[0]}

check-floorplan: $(BUILD)/3_place.odb
	CHECK_DATABASE=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -E "^(FAIL|PASS|note)"; exit $${PIPESTATUS[0]}

# CLOCK ARRIVALS
# Every register and SRAM clock pin at each corner, on the routed database
# with sign-off's extracted parasitics (run make signoff first).
CLOCK_SPEF_DIR ?= build/signoff/$(CONFIG)/parasitics
.PHONY: clock-report
clock-report: $(BUILD)/6_final.odb
	@for corner in SS TT FF; do \
	  CLOCK_CORNER=$$corner CLOCK_DATABASE=$< CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef \
	    $(OPENROAD) flow/clock_report.tcl > $(LOGS)/clock_$$corner.log 2>&1 || { tail -5 $(LOGS)/clock_$$corner.log; exit 1; }; \
	  grep -E "^$$corner " $(LOGS)/clock_$$corner.log; \
	done

# SETUP PATHS BY CLASS
# The endpoints that fail setup at SS, by class, on a stage's database as the
# stage check times it, in both modes (4_cts, 5_global_route or 6_final).
# The stage is read as it is and never rebuilt from here.
CLASS_STAGE ?= 4_cts
.PHONY: path-classes
path-classes:
	@test -f $(BUILD)/$(CLASS_STAGE).odb || { echo "no $(BUILD)/$(CLASS_STAGE).odb"; exit 1; }
	@for mode in func shift; do \
	  CLASS_DATABASE=$(BUILD)/$(CLASS_STAGE).odb CLASS_MODE=$$mode $(OPENROAD) flow/path_classes.tcl \
	    > $(LOGS)/classes_$(CLASS_STAGE)_$$mode.log 2>&1 || { tail -5 $(LOGS)/classes_$(CLASS_STAGE)_$$mode.log; exit 1; }; \
	  sed -n '/^classes:/,/^vt:/p' $(LOGS)/classes_$(CLASS_STAGE)_$$mode.log; \
	done

# LEAKAGE
# Leakage at SS (the corner that sign-off's power does not take) of the
# routed database with sign-off's extracted wires (run make signoff first).
LEAKAGE_DATABASE ?= $(BUILD)/6_final.odb
LEAKAGE_SPEF ?= build/signoff/$(CONFIG)/parasitics/SS.spef
.PHONY: leakage
leakage:
	@LEAKAGE_CORNER=SS LEAKAGE_DATABASE=$(LEAKAGE_DATABASE) LEAKAGE_SPEF=$(LEAKAGE_SPEF) \
	  $(OPENROAD) scripts/leakage.tcl > $(LOGS)/leakage_SS.log 2>&1 || { tail -5 $(LOGS)/leakage_SS.log; exit 1; }
	@grep -q "^Total" $(LOGS)/leakage_SS.log || { echo "FAIL no power report in $(LOGS)/leakage_SS.log"; exit 1; }
	@sed -n '/^Group/,/^Total/p' $(LOGS)/leakage_SS.log

# POWER FEED POINTS
# The feed points in signoff/spc.toml are derived from the floorplan's M9
# straps by flow/power_sources.tcl; the check compares the two.
$(BUILD)/power_sources.txt: $(BUILD)/2_floorplan.odb flow/power_sources.tcl
	CHECK_DATABASE=$< $(OPENROAD) flow/power_sources.tcl > $(LOGS)/power_sources.log 2>&1 \
	  || { tail -20 $(LOGS)/power_sources.log; exit 1; }
	grep -E '^(sources|  \[|\]|# V)' $(LOGS)/power_sources.log > $@

.PHONY: check-power-sources
check-power-sources: $(BUILD)/power_sources.txt
	python3 scripts/check_power_sources.py signoff/$(CONFIG).toml $<

early: $(BUILD)/3_place.odb
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/3_place.odb

image: runs/$(CONFIG)_place.png runs/$(CONFIG)_final.png

runs/$(CONFIG)_place.png: $(BUILD)/3_place.odb flow/image.py
	$(PYTHON_EXE) flow/image.py $(BUILD)/3_place.def $@

runs/$(CONFIG)_final.png: $(BUILD)/6_final.odb flow/image.py
	$(PYTHON_EXE) flow/image.py $(BUILD)/6_final.def $@

clean:
	rm -rf $(BUILD)

FORCE:

include scripts/checks.mk
include scripts/eco.mk
include scripts/views.mk

# CI
.PHONY: ci
ci:
	scripts/ci.sh
