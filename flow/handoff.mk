# Hand-off views of the partition and the top, one folder a level

# Release 1.2 by default; HANDOFF_RELEASE=1.0 gives the 1.0 views in a folder of their own.
HANDOFF_RELEASE ?= 1.2
ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_DIR = $(BUILD)/handoff_1_0
HANDOFF_BAND_BASE = $(BAND_DIR)/6_final
HANDOFF_BAND_VIEWS = $(TOP_VIEWS)
HANDOFF_TOP_BASE = $(TOP_DIR)/6_final
HANDOFF_SYMMETRY =
HANDOFF_CHECK_REPORT = handoff_check_1_0
else
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_BAND_BASE = $(RELEASE_BAND_DIR)/6_final
HANDOFF_BAND_VIEWS = $(RELEASE_TOP_DIR)/views
HANDOFF_TOP_BASE = $(RELEASE_TOP_DIR)/6_final
HANDOFF_SYMMETRY = X Y
HANDOFF_CHECK_REPORT = handoff_check
endif
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_BAND = $(HANDOFF_DIR)/ofdmrx_band
HANDOFF_TOP = $(HANDOFF_DIR)/ofdmrx
HANDOFF_TOP_LIBS = $(foreach corner,slow typical fast,$(HANDOFF_TOP)/ofdmrx_$(corner).lib)
HANDOFF_OFFSETS = $(HANDOFF_TOP)/ofdmrx_offsets.csv

.PHONY: handoff handoff-check handoff-check-bad
handoff: $(HANDOFF_BAND_BASE).gds $(HANDOFF_BAND_VIEWS)/ofdmrx_band.lef $(HANDOFF_TOP_BASE).gds $(HANDOFF_TOP)/ofdmrx.lef $(HANDOFF_TOP_LIBS) \
    $(HANDOFF_OFFSETS)
	@mkdir -p $(HANDOFF_BAND)
	cp $(HANDOFF_BAND_BASE).gds $(HANDOFF_BAND)/ofdmrx_band.gds
	cp $(HANDOFF_BAND_BASE).v $(HANDOFF_BAND)/ofdmrx_band.v
	cp $(HANDOFF_BAND_VIEWS)/ofdmrx_band.lef $(foreach corner,slow typical fast,$(HANDOFF_BAND_VIEWS)/ofdmrx_band_$(corner).lib) \
	  $(HANDOFF_BAND_VIEWS)/ofdmrx_band_slow.spef $(HANDOFF_BAND_VIEWS)/ofdmrx_band_fast.spef $(HANDOFF_BAND)
	cp constraints/ofdmrx_band_func.sdc constraints/ofdmrx_band_shift.sdc $(HANDOFF_BAND)
	cp $(HANDOFF_TOP_BASE).gds $(HANDOFF_TOP)/ofdmrx.gds
	cp $(HANDOFF_TOP_BASE).v $(HANDOFF_TOP)/ofdmrx.v
	cp $(HANDOFF_TOP_BASE).odb $(HANDOFF_TOP)/ofdmrx.odb
	cp constraints/ofdmrx_func.sdc constraints/ofdmrx_shift.sdc constraints/offsets.csv $(HANDOFF_TOP)

# top abstract and parasitics
# The kit has one set of extraction rules, so the slow and the fast corner share one extraction.
$(HANDOFF_TOP)/ofdmrx.lef: $(HANDOFF_TOP_BASE).odb flow/scripts/level_views.tcl flow/scripts/lef_symmetry.tcl
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	PLATFORM_DIR=$(TOP_PLATFORM) VIEW_DB=$< VIEW_LEF=$@.partial VIEW_SPEF=$(HANDOFF_TOP)/ofdmrx_slow.spef \
	  $(TOP_OPENROAD) -log $(HANDOFF_LOGS)/handoff_views.log flow/scripts/level_views.tcl > /dev/null \
	  || { tail -n 25 $(HANDOFF_LOGS)/handoff_views.log; exit 1; }
	cp $(HANDOFF_TOP)/ofdmrx_slow.spef $(HANDOFF_TOP)/ofdmrx_fast.spef
	$(if $(HANDOFF_SYMMETRY),tclsh flow/scripts/lef_symmetry.tcl $@.partial $@.partial ofdmrx "$(HANDOFF_SYMMETRY)")
	@mv -f $@.partial $@

# top timing views
# As for the partition's views, every corner and mode has a session of its own, and the partition's
# merge adds the shift view's scan_clk arcs to the func view. The partition is timed through its view of
# the same corner, and the SRAM through its only, typical, view. The SPEF is the one that the LEF's rule
# extracts.
define top_model
	PLATFORM_DIR=$(TOP_PLATFORM) MODEL_CORNER=$* MODEL_DB=$(HANDOFF_TOP_BASE).odb MODEL_SDC=constraints/ofdmrx_$(1).sdc \
	  MODEL_SPEF=$(HANDOFF_TOP)/ofdmrx_slow.spef MODEL_MACRO_LIBS="$(HANDOFF_BAND_VIEWS)/ofdmrx_band_$*.lib $(TOP_SRAM_LIB)" \
	  MODEL_LIB=$(HANDOFF_TOP)/modes/ofdmrx_$*_$(1).lib \
	  $(TOP_OPENROAD) -log $(HANDOFF_LOGS)/handoff_model_$*_$(1).log flow/scripts/top_timing_model.tcl > /dev/null \
	  || { tail -n 25 $(HANDOFF_LOGS)/handoff_model_$*_$(1).log; exit 1; }
endef

$(HANDOFF_TOP)/ofdmrx_%.lib: $(HANDOFF_TOP_BASE).odb $(HANDOFF_TOP)/ofdmrx.lef $(HANDOFF_BAND_VIEWS)/ofdmrx_band_%.lib $(TOP_SRAM_LIB) \
    constraints/ofdmrx_func.sdc constraints/ofdmrx_shift.sdc flow/scripts/top_timing_model.tcl flow/scripts/merge_band_views.tcl
	@mkdir -p $(HANDOFF_TOP)/modes $(HANDOFF_LOGS)
	$(call top_model,func)
	$(call top_model,shift)
	VIEW_FUNC=$(HANDOFF_TOP)/modes/ofdmrx_$*_func.lib VIEW_SHIFT=$(HANDOFF_TOP)/modes/ofdmrx_$*_shift.lib VIEW_OUTPUT=$@ \
	  $(TOP_OPENROAD) -log $(HANDOFF_LOGS)/handoff_model_$*.log flow/scripts/merge_band_views.tcl > /dev/null \
	  || { tail -n 25 $(HANDOFF_LOGS)/handoff_model_$*.log; exit 1; }

# offset table with the arrivals measured on the routed top at SS
# A missed offset is shown here and fails the sign-off run's own offset check, so only a table that
# was not written stops the hand-off.
$(HANDOFF_OFFSETS): $(HANDOFF_TOP_BASE).odb $(HANDOFF_BAND_VIEWS)/ofdmrx_band_slow.lib constraints/offsets.csv constraints/ofdmrx_func.sdc \
    scripts/offset_check.tcl scripts/timing_session.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@rm -f $@
	$(TOP_REPORT_ENV) MACRO_LIBS_SLOW="$(HANDOFF_BAND_VIEWS)/ofdmrx_band_slow.lib $(SRAM_LIB)" TIMING_DB=$< OFFSET_TABLE=$@ $(REPORT_OPENROAD) scripts/offset_check.tcl \
	  > $(HANDOFF_LOGS)/handoff_offsets.log 2>&1; grep '^\(PASS\|FAIL\|N/A\) ' $(HANDOFF_LOGS)/handoff_offsets.log; \
	  test -s $@ || { tail -n 25 $(HANDOFF_LOGS)/handoff_offsets.log; exit 1; }

# every hand-off view read back in fresh sessions, and the same check on spoiled copies
# Each release reads back in a folder and a report of its own, because make signoff runs both at once.
HANDOFF_CHECK_ENV = HANDOFF_DIR=$(HANDOFF_DIR) READBACK_WORK=$(HANDOFF_DIR)_check FLOW_HOME=$(FLOW_HOME) \
  PYTHON_EXE=$(REPORT_PYTHON)

handoff-check:
	$(call run_report,$(HANDOFF_CHECK_ENV) tclsh scripts/handoff_readback.tcl,$(HANDOFF_CHECK_REPORT))

handoff-check-bad:
	$(call run_report,$(HANDOFF_CHECK_ENV) BAD_DIR=$(BUILD)/bad/handoff tclsh tests/bad/handoff_bad.tcl,handoff_check_bad)
