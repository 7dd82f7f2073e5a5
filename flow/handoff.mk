# Hand-off views of the partition and the top, one folder a level

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_BAND = $(HANDOFF_DIR)/ofdmrx_band
HANDOFF_TOP = $(HANDOFF_DIR)/ofdmrx

.PHONY: handoff
handoff: $(BAND_DIR)/6_final.gds $(TOP_BAND_LEF) $(TOP_DIR)/6_final.gds $(HANDOFF_TOP)/ofdmrx.lef
	@mkdir -p $(HANDOFF_BAND)
	cp $(BAND_DIR)/6_final.gds $(HANDOFF_BAND)/ofdmrx_band.gds
	cp $(BAND_DIR)/6_final.v $(HANDOFF_BAND)/ofdmrx_band.v
	cp $(TOP_BAND_LEF) $(foreach corner,slow typical fast,$(TOP_VIEWS)/ofdmrx_band_$(corner).lib) \
	  $(TOP_VIEWS)/ofdmrx_band_slow.spef $(TOP_VIEWS)/ofdmrx_band_fast.spef $(HANDOFF_BAND)
	cp constraints/ofdmrx_band_func.sdc constraints/ofdmrx_band_shift.sdc $(HANDOFF_BAND)
	cp $(TOP_DIR)/6_final.gds $(HANDOFF_TOP)/ofdmrx.gds
	cp $(TOP_DIR)/6_final.v $(HANDOFF_TOP)/ofdmrx.v
	cp constraints/ofdmrx_func.sdc constraints/ofdmrx_shift.sdc constraints/offsets.csv $(HANDOFF_TOP)

# top abstract and parasitics
# The kit has one set of extraction rules, so the slow and the fast corner share one extraction.
$(HANDOFF_TOP)/ofdmrx.lef: $(TOP_DIR)/6_final.odb flow/scripts/level_views.tcl
	@mkdir -p $(HANDOFF_TOP) $(TOP_DIR)/logs
	PLATFORM_DIR=$(TOP_PLATFORM) VIEW_DB=$< VIEW_LEF=$@.partial VIEW_SPEF=$(HANDOFF_TOP)/ofdmrx_slow.spef \
	  $(TOP_OPENROAD) -log $(TOP_DIR)/logs/handoff_views.log flow/scripts/level_views.tcl > /dev/null \
	  || { tail -n 25 $(TOP_DIR)/logs/handoff_views.log; exit 1; }
	cp $(HANDOFF_TOP)/ofdmrx_slow.spef $(HANDOFF_TOP)/ofdmrx_fast.spef
	@mv -f $@.partial $@
