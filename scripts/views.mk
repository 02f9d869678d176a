# HAND-OFF VIEWS
# Abstract, netlists, SPEF, SDC and a timing model for each corner, one
# corner a session. TT and FF read the SPEF that the SS session extracts.
VIEWS := $(BUILD)/views
$(VIEWS)/spc_SS.lib: $(BUILD)/6_final.odb flow/views.tcl $(SETUP) $(SDC)
	VIEW_CORNER=SS $(OPENROAD) flow/views.tcl > $(LOGS)/views_SS.log 2>&1 || { tail -20 $(LOGS)/views_SS.log; exit 1; }

$(VIEWS)/spc_%.lib: $(VIEWS)/spc_SS.lib
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }

.PHONY: views
views: $(VIEWS)/spc_SS.lib $(VIEWS)/spc_TT.lib $(VIEWS)/spc_FF.lib
