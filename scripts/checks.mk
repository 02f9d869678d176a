# OWN CHECKS
XPROP_DESIGN ?= design.json
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(XPROP_DESIGN)'))['files']))")
XPROP_DIR ?= build/xprop

# The store buffer size that the RTL is read at; rewritten only when it changes.
$(XPROP_DIR)/shadow_entries.txt: FORCE
	@mkdir -p $(XPROP_DIR)
	@echo $(SHADOW_ENTRIES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(XPROP_DIR)/spc_rtl.v: $(RTL_FILES) tests/xprop/icg_model.v tests/xprop/fakeram_model.v $(XPROP_DIR)/shadow_entries.txt
	mkdir -p $(XPROP_DIR)
	TMPDIR=/tmp yosys -q -l $(XPROP_DIR)/yosys.log -p "read_verilog -lib tests/xprop/icg_model.v tests/xprop/fakeram_model.v; read_slang $(RTL_FILES) --top spc -G SHADOW_ENTRIES=$(SHADOW_ENTRIES); hierarchy -top spc; proc; opt_clean; write_verilog -noattr $@"

# The bench is compiled at the RTL's store buffer size. A port connected at
# another width is padded or cut by Icarus with only a warning, so such a
# warning fails the compile (XPROP_BENCH_ENTRIES sets the bench's figure
# alone, for the self-test).
XPROP_BENCH_ENTRIES ?= $(SHADOW_ENTRIES)
define xprop_compile
	iverilog -g2012 -Pspc_xprop_tb.SHADOW_ENTRIES=$(2) -o $(1).tmp -s spc_xprop_tb tests/xprop/icg_model.v tests/xprop/fakeram_model.v \
	  tests/xprop/spc_xprop_tb.sv $(XPROP_DIR)/spc_rtl.v > $(1).log 2>&1; rc=$$?; cat $(1).log; \
	if [ $$rc -ne 0 ]; then rm -f $(1).tmp; exit $$rc; fi; \
	if grep -q "expects [0-9]* bit(s), given" $(1).log; then \
	  echo "XPROP FAIL port width: the bench's connections do not match the RTL's ports"; rm -f $(1).tmp; exit 1; fi; \
	mv $(1).tmp $(1)
endef

$(XPROP_DIR)/xprop.vvp: $(XPROP_DIR)/spc_rtl.v tests/xprop/spc_xprop_tb.sv
	$(call xprop_compile,$@,$(XPROP_BENCH_ENTRIES))

# Four-state simulation in which no control output may be unknown after reset
.PHONY: check-xprop check-xprop-selftest
check-xprop: $(XPROP_DIR)/xprop.vvp
	vvp -n $< | tee $(XPROP_DIR)/xprop.log
	grep -q "^XPROP PASS" $(XPROP_DIR)/xprop.log

# The same check must fail without reset, with one replay flag of the top
# shadow group unknown, and with the bench compiled 16 entries short of the
# RTL's ports.
check-xprop-selftest: $(XPROP_DIR)/xprop.vvp
	vvp -n $< +skip_reset > $(XPROP_DIR)/xprop_selftest.log
	grep -q "^XPROP FAIL" $(XPROP_DIR)/xprop_selftest.log
	! grep -q "^XPROP PASS" $(XPROP_DIR)/xprop_selftest.log
	vvp -n $< +x_replay_top > $(XPROP_DIR)/xprop_selftest_top.log
	grep -q "^XPROP FAIL.* replay_mask" $(XPROP_DIR)/xprop_selftest_top.log
	! grep -q "^XPROP PASS" $(XPROP_DIR)/xprop_selftest_top.log
	if ( $(call xprop_compile,$(XPROP_DIR)/xprop_short.vvp,$$(($(SHADOW_ENTRIES) - 16))) ) > $(XPROP_DIR)/xprop_selftest_width.log 2>&1; then \
	  echo "the compile took a bench 16 entries short of the RTL's ports"; exit 1; fi
	grep -q "^XPROP FAIL port width" $(XPROP_DIR)/xprop_selftest_width.log

# Each own check must reject a bad input: a pin moved to the wrong edge, a
# constraint on a port that does not exist, and a skipped reset.
SELFTEST_DIR := $(BUILD)/selftest

$(SELFTEST_DIR)/pin_moved.def: $(BUILD)/3_place.odb scripts/move_pin.tcl
	mkdir -p $(SELFTEST_DIR)
	CHECK_DATABASE=$< MOVED_DEF=$@ openroad -no_init -exit scripts/move_pin.tcl > $(SELFTEST_DIR)/move_pin.log 2>&1

$(SELFTEST_DIR)/bad_func.sdc: constraints/spc_func.sdc constraints/spc_common.sdc
	mkdir -p $(SELFTEST_DIR)
	cp constraints/spc_common.sdc $(SELFTEST_DIR)/
	sed 's/walker_req_valid/walker_req_vld/g' $< > $@

.PHONY: check-selftest
check-selftest: check-xprop-selftest $(SELFTEST_DIR)/pin_moved.def $(SELFTEST_DIR)/bad_func.sdc $(BUILD)/power_sources.txt
	CHECK_DATABASE=$(SELFTEST_DIR)/pin_moved.def openroad -no_init -exit scripts/check_floorplan.tcl > $(SELFTEST_DIR)/floorplan.log 2>&1; \
	  status=$$?; grep "^FAIL" $(SELFTEST_DIR)/floorplan.log; [ $$status -ne 0 ] && grep -q "^FAIL pin lookup0_valid" $(SELFTEST_DIR)/floorplan.log
	[ "$(CONFIG)" != spc_fast ] || grep -q "^FAIL pin lookup0_valid differs from the release's" $(SELFTEST_DIR)/floorplan.log
	CHECK_DATABASE=$(BUILD)/3_place_gp.odb CHECK_MODE=func CHECK_SDC=$(SELFTEST_DIR)/bad_func.sdc openroad -no_init -exit flow/gpl_check.tcl > $(SELFTEST_DIR)/gpl_check.log 2>&1; \
	  status=$$?; grep "^FAIL" $(SELFTEST_DIR)/gpl_check.log; [ $$status -ne 0 ] && grep -q "matches nothing" $(SELFTEST_DIR)/gpl_check.log
	sed '0,/\["M9", [0-9.]*, /s//["M9", 1.00, /' signoff/$(CONFIG).toml > $(SELFTEST_DIR)/moved_source.toml
	! python3 scripts/check_power_sources.py $(SELFTEST_DIR)/moved_source.toml $(BUILD)/power_sources.txt
	@echo "every own check rejected its bad input"

# SCAN SHIFT
# The routed netlist shifts a random stream through every chain, with cell
# models read from the SS Liberty files. The chain lengths come from tracing
# the database, and every scan flop must sit on a chain.
SCAN_DIR ?= $(BUILD)/scan
SCAN_DATABASE ?= $(BUILD)/6_final.odb
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(SCAN_DIR)/cells.v:
	mkdir -p $(SCAN_DIR)/lib
	for lib in $(CELL_LIBS); do case $$lib in *.gz) zcat $$lib > $(SCAN_DIR)/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(SCAN_DIR)/lib/ ;; esac; done
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func -overwrite $(SCAN_DIR)/lib/$(notdir $(lib:.gz=));) write_verilog -noattr $@"

$(SCAN_DIR)/chains.txt: $(SCAN_DATABASE) tests/scan/trace_chains.tcl
	mkdir -p $(SCAN_DIR)
	SCAN_DATABASE=$(SCAN_DATABASE) SCAN_OUT=$(SCAN_DIR) openroad -no_init -exit tests/scan/trace_chains.tcl > $(SCAN_DIR)/trace.log 2>&1 \
	  || { grep FAIL $(SCAN_DIR)/trace.log; exit 1; }
	grep "scan flops" $(SCAN_DIR)/trace.log

$(SCAN_DIR)/scan.vvp: $(SCAN_DIR)/chains.txt $(SCAN_DIR)/cells.v tests/scan/spc_scan_tb.sv tests/scan/icg_models.py
	python3 tests/scan/icg_models.py $(SCAN_DIR)/netlist.v $(SCAN_DIR)/icg.v
	iverilog -g2012 -o $@ -s spc_scan_tb tests/scan/spc_scan_tb.sv $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v $(SCAN_DIR)/icg.v tests/xprop/fakeram_model.v

.PHONY: check-scan check-scan-selftest
check-scan: $(SCAN_DIR)/scan.vvp
	vvp -n $< $$(awk '{printf "+length%d=%d ", NR-1, $$3}' $(SCAN_DIR)/chains.txt) | tee $(SCAN_DIR)/scan.log | grep "^SCAN" | tail -3
	grep -q "^SCAN PASS" $(SCAN_DIR)/scan.log

# One chain given one stage too many must fail
check-scan-selftest: $(SCAN_DIR)/scan.vvp
	vvp -n $< $$(awk '{printf "+length%d=%d ", NR-1, $$3 + (NR == 1)}' $(SCAN_DIR)/chains.txt) > $(SCAN_DIR)/scan_selftest.log
	grep -q "^SCAN FAIL" $(SCAN_DIR)/scan_selftest.log
	! grep -q "^SCAN PASS" $(SCAN_DIR)/scan_selftest.log

# PROTOCOL MODELS
# Outside CI: needs Debian's rumur and about ten minutes.
.PHONY: model
model:
	$(MAKE) -C model

# VT MIX
# SLVT may be at most 28% of the instances; a limit of 0% must fail.
.PHONY: check-vt check-vt-selftest
FINAL_DATABASE ?= $(BUILD)/6_final.odb

check-vt: $(FINAL_DATABASE)
	CHECK_DATABASE=$< SLVT_LIMIT_PCT=28 openroad -no_init -exit scripts/check_vt.tcl 2>&1 | grep -E "^(cells|PASS|FAIL)"; exit $${PIPESTATUS[0]}

check-vt-selftest: $(FINAL_DATABASE)
	! CHECK_DATABASE=$< SLVT_LIMIT_PCT=0 openroad -no_init -exit scripts/check_vt.tcl > $(BUILD)/check_vt_selftest.log 2>&1
	grep -q "^FAIL SLVT share" $(BUILD)/check_vt_selftest.log

# The same floorplan targets on the routed design, with the chains required
.PHONY: check-floorplan-final
check-floorplan-final: $(FINAL_DATABASE)
	CHECK_DATABASE=$< REQUIRE_CHAINS=1 openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | grep -E "^(FAIL|PASS|note)|utilization|aspect"; exit $${PIPESTATUS[0]}

# MODE CHECK
# The stage check must stop a stage on the grade's shift-mode reset bound
# tightened below what the test-mode reset bypass into the SRAMs takes. The
# SDC files are copied and the one that sets the grade's bound is edited, so
# the copy must differ from the original. The fast grade's bypass takes about
# 996 ps on its clock-tree database, so its bound is tightened to 900 ps.
MODES_DIR := $(BUILD)/selftest/modes
ifeq ($(CONFIG),spc_fast)
MODES_FUNC_SDC := spc_fast_func.sdc
MODES_SHIFT_SDC := spc_fast_shift.sdc
MODES_TIGHTEN := s/^set reset_bound 1111$$/set reset_bound 900/
else
MODES_FUNC_SDC := spc_func.sdc
MODES_SHIFT_SDC := spc_shift.sdc
MODES_TIGHTEN := s/ reset_bound 1111}/ reset_bound 1000}/
endif

.PHONY: check-modes-selftest
check-modes-selftest: $(BUILD)/4_cts.odb
	rm -rf $(MODES_DIR)
	mkdir -p $(MODES_DIR)
	cp $< $(MODES_DIR)/4_cts.odb
	cp constraints/*.sdc $(MODES_DIR)/
	sed -i '$(MODES_TIGHTEN)' $(MODES_DIR)/$(MODES_SHIFT_SDC)
	! cmp -s constraints/$(MODES_SHIFT_SDC) $(MODES_DIR)/$(MODES_SHIFT_SDC)
	MODES_DIR=$(MODES_DIR) CHECK_SDC_func=constraints/$(MODES_FUNC_SDC) CHECK_SDC_shift=$(MODES_DIR)/$(MODES_SHIFT_SDC) \
	  openroad -no_init -exit scripts/stop_stage.tcl > $(MODES_DIR)/stop_stage.log 2>&1
	grep -E "^(modes:|FAIL|PASS|stopped)" $(MODES_DIR)/stop_stage.log
	grep -q "^FAIL 4_cts shift: negative slack" $(MODES_DIR)/stop_stage.log
	grep -q "^PASS 4_cts func" $(MODES_DIR)/stop_stage.log
	test -f $(MODES_DIR)/4_cts.stopped.odb -a ! -f $(MODES_DIR)/4_cts.odb
	@echo "the stage check stopped the clock stage on the tightened shift bound"
