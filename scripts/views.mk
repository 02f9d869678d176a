# HAND-OFF VIEWS
# One level a run: VIEW_DESIGN=spc reads build/spc/6_final.odb and
# VIEW_DESIGN=spc_b reads build/spc_b/6_final.odb, which exists once the ECO
# has run. The SS session of func extracts the SPEF that TT and FF read, and
# the shift session reads it too.
VIEW_DESIGN ?= $(CONFIG)
VIEW_BASE ?= build/$(VIEW_DESIGN)
VIEW_DIR ?= $(VIEW_BASE)/views
ifneq ($(filter spc spc_fast,$(CONFIG)),)
VIEW_THREADS ?= 8
else
VIEW_THREADS ?= 7
endif
VIEW_LOGS := $(VIEW_DIR)/logs
VIEW := $(VIEW_DIR)/$(VIEW_DESIGN)
VIEW_ENV := VIEW_DESIGN=$(VIEW_DESIGN) VIEW_BASE=$(VIEW_BASE) VIEW_OUT=$(VIEW_DIR) VIEW_THREADS=$(VIEW_THREADS)

$(VIEW)_SS.lib: $(VIEW_BASE)/6_final.odb flow/views.tcl $(SETUP) $(SDC)
	@mkdir -p $(VIEW_LOGS)
	$(VIEW_ENV) VIEW_CORNER=SS VIEW_MODE=func $(OPENROAD) flow/views.tcl > $(VIEW_LOGS)/views_SS.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_SS.log; exit 1; }

$(VIEW)_TT.lib $(VIEW)_FF.lib: $(VIEW)_%.lib: $(VIEW)_SS.lib
	$(VIEW_ENV) VIEW_CORNER=$* VIEW_MODE=func $(OPENROAD) flow/views.tcl > $(VIEW_LOGS)/views_$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_$*.log; exit 1; }

$(VIEW)_shift.sdc: $(VIEW)_SS.lib
	$(VIEW_ENV) VIEW_CORNER=SS VIEW_MODE=shift $(OPENROAD) flow/views.tcl > $(VIEW_LOGS)/views_shift.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_shift.log; exit 1; }

$(VIEW).gds: $(VIEW_BASE)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW)_pin_order.csv: $(VIEW_BASE)/6_final.odb scripts/pin_order.tcl
	@mkdir -p $(VIEW_LOGS)
	PIN_DATABASE=$< PIN_ORDER=$@ $(OPENROAD) scripts/pin_order.tcl > $(VIEW_LOGS)/pin_order.log 2>&1 || { tail -20 $(VIEW_LOGS)/pin_order.log; exit 1; }
	@grep "^pin order" $(VIEW_LOGS)/pin_order.log

.PHONY: views views-b views-all check-pin-order
views: $(VIEW)_SS.lib $(VIEW)_TT.lib $(VIEW)_FF.lib $(VIEW)_shift.sdc $(VIEW).gds $(VIEW)_pin_order.csv

views-b:
	$(MAKE) views VIEW_DESIGN=$(CONFIG)_b

views-all:
	$(MAKE) views VIEW_DESIGN=$(CONFIG)
	$(MAKE) views VIEW_DESIGN=$(CONFIG)_b
	$(MAKE) check-pin-order

# The B revision keeps the base's pins, so its pin order must read the same.
check-pin-order:
	diff build/$(CONFIG)/views/$(CONFIG)_pin_order.csv build/$(CONFIG)_b/views/$(CONFIG)_b_pin_order.csv \
	  && echo "pin order: $(CONFIG)_b equals $(CONFIG)"

# TIMING MODELS AGAINST THE FLAT BLOCK
# Each corner's model in a one-instance wrapper against the routed netlist
# with the SPEF, both under the func constraints. The tolerance is derived
# in doc/integration.rst.
VIEW_TOLERANCE := 8
VIEW_CHECK := $(VIEW_DIR)/check
STA := taskset -c $(CPUS) sta -no_init -no_splash -exit

$(VIEW_CHECK)/flat_%.txt: $(VIEW)_SS.lib scripts/check_views.tcl
	@mkdir -p $(VIEW_CHECK)
	CHECK_PART=flat CHECK_CORNER=$* CHECK_TABLE=$@ CHECK_DATABASE=$(VIEW_BASE)/6_final.odb CHECK_SPEF=$(VIEW).spef \
	  $(OPENROAD) scripts/check_views.tcl > $(VIEW_CHECK)/flat_$*.log 2>&1 || { tail -20 $(VIEW_CHECK)/flat_$*.log; exit 1; }

define check_model
	CHECK_PART=model CHECK_CORNER=$(1) CHECK_TABLE=$(VIEW_CHECK)/flat_$(1).txt CHECK_LIB=$(2) CHECK_TOLERANCE=$(VIEW_TOLERANCE) \
	  $(STA) scripts/check_views.tcl > $(3) 2>&1
endef

.PHONY: check-views check-views-b check-views-selftest
check-views: $(foreach corner,SS TT FF,$(VIEW)_$(corner).lib $(VIEW_CHECK)/flat_$(corner).txt)
	@status=0; for corner in SS TT FF; do \
	  $(call check_model,$$corner,$(VIEW)_$$corner.lib,$(VIEW_CHECK)/model_$$corner.log) || status=1; \
	  grep -E "^(FAIL|PASS|worst)" $(VIEW_CHECK)/model_$$corner.log || { echo "FAIL $$corner: no result in $(VIEW_CHECK)/model_$$corner.log"; status=1; }; \
	done; exit $$status

check-views-b:
	$(MAKE) check-views VIEW_DESIGN=$(CONFIG)_b

# The setup values of one input shifted by 30 ps must fail.
check-views-selftest: $(VIEW)_SS.lib $(VIEW_CHECK)/flat_SS.txt
	awk '/pin\("lookup0_valid"\)/ { port = 1 } port && /timing_type : setup_/ { arc = 2 } \
	  arc && /values\("/ { match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2); sub(/"[^"]*"/, "\"" value + 30 "\""); if (--arc == 0) port = 0 } \
	  { print }' $< > $(VIEW_CHECK)/damaged_SS.lib
	! cmp -s $< $(VIEW_CHECK)/damaged_SS.lib
	! $(call check_model,SS,$(VIEW_CHECK)/damaged_SS.lib,$(VIEW_CHECK)/selftest.log)
	grep "^FAIL" $(VIEW_CHECK)/selftest.log
	grep -q "^FAIL port lookup0_valid setup" $(VIEW_CHECK)/selftest.log
	@echo "check-views rejected the damaged model"
