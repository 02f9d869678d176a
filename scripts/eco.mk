# B REVISION
# The frozen RTL with the B change applied to a copy. signoff/spc_b.toml
# reads it through design_b.json.
# Every layout shares the patched copy in build/spc_b.
SPC_B := $(BUILD)_b
build/spc_b/rtl/.patched: $(RTL) eco/spc_b.patch
	rm -rf build/spc_b/rtl
	mkdir -p build/spc_b
	cp -r rtl build/spc_b/rtl
	patch -s -p1 -d build/spc_b < eco/spc_b.patch
	touch $@

.PHONY: eco-rtl eco-synth eco
eco-rtl: build/spc_b/rtl/.patched

# The layout is an ECO on a copy of the routed base, which is never rebuilt
# from here. The sessions run ECO_THREADS threads on ECO_CPUS.
ECO_BASE ?= $(BUILD)
ECO_CPUS ?= $(CPUS)
ifneq ($(filter spc spc_fast,$(CONFIG)),)
ECO_THREADS ?= 8
else
ECO_THREADS ?= 7
endif
ECO_LOGS := $(SPC_B)/logs
ECO_OPENROAD := ECO_BASE=$(ECO_BASE) ECO_OUT=$(SPC_B) ECO_THREADS=$(ECO_THREADS) taskset -c $(ECO_CPUS) openroad -no_init -exit

define eco_stamp
	@mkdir -p $(ECO_LOGS)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# SYNTHESIS
# The base's script on the patched copy. This netlist is what the ECO is
# proved against. The release and the fast grade each synthesize their own.
ifneq ($(filter spc spc_fast,$(CONFIG)),)
$(SPC_B)/1_synth.inputs: build/spc_b/rtl/.patched FORCE
	$(call eco_stamp,build/spc_b/rtl/*.sv flow/synth.tcl flow/spc_setup.tcl $(wildcard flow/$(CONFIG).tcl),SHADOW_ENTRIES=$(SHADOW_ENTRIES))

$(SPC_B)/1_synth.v: $(SPC_B)/1_synth.inputs
	TMPDIR=/tmp SYNTH_OUT=$@ RTL_DIR=build/spc_b/rtl SHADOW_ENTRIES=$(SHADOW_ENTRIES) taskset -c $(ECO_CPUS) yosys -c flow/synth.tcl \
	  > $(ECO_LOGS)/1_synth.log 2>&1 || { tail -20 $(ECO_LOGS)/1_synth.log; exit 1; }
	@grep -A3 "Chip area for top module" $(SPC_B)/1_synth_stat.txt

else
# A derivative's B layout is proved against the release's B netlist.
$(SPC_B)/1_synth.v: build/spc_b/1_synth.v
	@mkdir -p $(ECO_LOGS)
	cp $< $@

build/spc_b/1_synth.v:
	$(MAKE) CONFIG=spc eco-synth
endif

eco-synth: $(SPC_B)/1_synth.v

# ECO, ROUTING AND FILL
# The grant is timed on placement estimates in both modes, on the base and
# on the patched placement, before the route. The routed patch is extracted
# and timed in both modes at SS and FF in a session of its own.
$(SPC_B)/6_final.inputs: $(ECO_BASE)/6_final.odb FORCE
	$(call eco_stamp,$(ECO_BASE)/6_final.odb flow/eco_b.tcl flow/route_edit.tcl flow/route_session.tcl flow/eco_query.tcl flow/eco_timing.tcl flow/eco_check.tcl $(STAGE_CHECKS) $(SETUP) $(SDC))

$(SPC_B)/6_final.odb: $(SPC_B)/6_final.inputs
	$(ECO_OPENROAD) flow/eco_b.tcl > $(ECO_LOGS)/6_eco.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_eco.log; exit 1; }
	@grep -E "^(eco|grant):" $(ECO_LOGS)/6_eco.log
	$(ECO_OPENROAD) flow/eco_check.tcl > $(ECO_LOGS)/6_eco_check.log 2>&1 \
	  || { grep -E "^(modes:|FAIL)" $(ECO_LOGS)/6_eco_check.log; tail -5 $(ECO_LOGS)/6_eco_check.log; exit 1; }
	@grep -E "^(modes:|PASS)" $(ECO_LOGS)/6_eco_check.log

$(SPC_B)/6_final.def: $(SPC_B)/6_final.odb
	@test -f $@

# GDS
$(SPC_B)/6_final_gds.inputs: $(SPC_B)/6_final.odb $(SPC_B)/6_final.def FORCE
	$(call eco_stamp,$(SPC_B)/6_final.odb $(SPC_B)/6_final.def flow/gds.py)

$(SPC_B)/6_final.gds: $(SPC_B)/6_final_gds.inputs
	klayout -zz -r flow/gds.py -rd def_file=$(SPC_B)/6_final.def -rd gds_file=$@ > $(ECO_LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_gds.log; exit 1; }

eco: $(SPC_B)/6_final.gds

# GRANT ON EXTRACTED WIRES
# The grant paths of the base and of the ECO, both modes, with the parasitics
# that sign-off extracted from each (run make signoff first).
ECO_BASE_SPEF ?= build/signoff/$(CONFIG)/parasitics
ECO_SPEF ?= build/signoff/$(CONFIG)_b/parasitics
.PHONY: eco-timing
eco-timing: $(SPC_B)/6_final.odb
	@for mode in func shift; do \
	  ECO_MODE=$$mode ECO_LABEL=base_routed ECO_DATABASE=$(ECO_BASE)/6_final.odb ECO_SPEF_DIR=$(ECO_BASE_SPEF) \
	    $(ECO_OPENROAD) flow/eco_timing.tcl > $(ECO_LOGS)/eco_timing_base_$$mode.log 2>&1 || exit 1; \
	  ECO_MODE=$$mode ECO_LABEL=eco_routed ECO_DATABASE=$< ECO_SPEF_DIR=$(ECO_SPEF) \
	    $(ECO_OPENROAD) flow/eco_timing.tcl > $(ECO_LOGS)/eco_timing_eco_$$mode.log 2>&1 || exit 1; \
	  grep -h "^grant:" $(ECO_LOGS)/eco_timing_base_$$mode.log $(ECO_LOGS)/eco_timing_eco_$$mode.log; \
	done

# PICTURES
# The bank-arbitration region of the base and of the B layout, spares and
# new cells marked.
ECO_WINDOW := 43,42,68,75
ECO_IMAGE := runs/eco_b_region
ifneq ($(CONFIG),spc)
ECO_IMAGE := runs/$(CONFIG)_eco_b_region
endif

.PHONY: image-eco
image-eco: $(ECO_IMAGE)_base.png $(ECO_IMAGE)_eco.png

$(ECO_IMAGE)_base.png: $(BUILD)/6_final.odb flow/image.py
	$(PYTHON_EXE) flow/image.py $(BUILD)/6_final.def $@ $(ECO_WINDOW) spare_

$(ECO_IMAGE)_eco.png: $(SPC_B)/6_final.odb flow/image.py
	$(PYTHON_EXE) flow/image.py $(SPC_B)/6_final.def $@ $(ECO_WINDOW) eco_b_,spare_
