# Targets that sign-off does not measure: clock tree, scheduled offsets, hold buffers, flat timing,
# and the n-well taps of the whole top GDS, partitions included

BUILD ?= build
SIGNOFF_OUT ?= $(BUILD)/signoff
REPORT_DIR ?= $(BUILD)/reports
REPORT_OPENROAD = openroad -exit -no_init -threads 4
REPORT_STA = sta -no_init -no_splash -threads 4 -exit
REPORT_PLATFORM = $(FLOW_HOME)/platforms/asap7

# The routed databases by default; any stage with a built tree can be named instead.
BAND_REPORT_DB ?= $(BUILD)/ofdmrx_band/6_final.odb
TOP_REPORT_DB ?= $(BUILD)/ofdmrx/6_final.odb
TOP_REPORT_GDS ?= $(BUILD)/ofdmrx/6_final.gds
TOP_REPORT_VIEWS ?= $(BUILD)/ofdmrx/views
REPORT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Each level's sign-off run leaves its final netlist and the SPEF of each corner.
FLAT_NETLISTS ?= $(SIGNOFF_OUT)/ofdmrx/layout/final.v $(SIGNOFF_OUT)/ofdmrx_band/layout/final.v
FLAT_SPEF_DIRS ?= $(SIGNOFF_OUT)/ofdmrx/parasitics $(SIGNOFF_OUT)/ofdmrx_band/parasitics
SRAM_LIB = $(REPORT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

REPORT_ENV = FLOW_HOME=$(FLOW_HOME) ASAP7_USE_VT="$(FLOW_VT)" TIMING_BLOCK=ofdmrx_band \
  CLOCK_OFFSETS=constraints/offsets.csv
BAND_REPORT_ENV = $(REPORT_ENV) TIMING_DB=$(BAND_REPORT_DB) TIMING_SDC=constraints/ofdmrx_band_func.sdc
TOP_REPORT_ENV = $(REPORT_ENV) TIMING_DB=$(TOP_REPORT_DB) TIMING_SDC=constraints/ofdmrx_func.sdc \
  MACRO_LIBS_SLOW="$(TOP_REPORT_VIEWS)/ofdmrx_band_slow.lib $(SRAM_LIB)"
FLAT_REPORT_ENV = $(REPORT_ENV) TIMING_TOP=ofdmrx TIMING_NETLISTS="$(FLAT_NETLISTS)" \
  TIMING_SPEF_DIRS="$(FLAT_SPEF_DIRS)" TIMING_WORK=$(REPORT_DIR)/flat \
  MACRO_LIBS_SLOW=$(SRAM_LIB) MACRO_LIBS_FAST=$(SRAM_LIB)

# One script run: the report is kept, its PASS and FAIL lines are shown, and the exit status is the script's.
define run_report
	@mkdir -p $(REPORT_DIR)
	$(1) > $(REPORT_DIR)/$(2).txt 2>&1; status=$$?; \
	  grep '^\(PASS\|FAIL\|N/A\) ' $(REPORT_DIR)/$(2).txt || tail -n 5 $(REPORT_DIR)/$(2).txt; exit $$status
endef

FLAT_TIMING_RUNS = flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast

.PHONY: clock-report-band clock-report-top clock-report-flat offset-check-band offset-check-top offset-check-flat
.PHONY: hold-share vt-share well-taps well-taps-bad flat-timing $(FLAT_TIMING_RUNS) report-targets

# clock tree: smp_clk inside the partition, core_clk from the block pin through the partitions
clock-report-band:
	$(call run_report,$(BAND_REPORT_ENV) $(REPORT_OPENROAD) scripts/clock_report.tcl,clock_report_band)

clock-report-top:
	$(call run_report,$(TOP_REPORT_ENV) CLOCK_REPORT_CLOCKS=core_clk $(REPORT_OPENROAD) scripts/clock_report.tcl,clock_report_top)

clock-report-flat:
	$(call run_report,$(FLAT_REPORT_ENV) TIMING_SDC=constraints/ofdmrx_func.sdc CLOCK_REPORT_CLOCKS=core_clk \
	  $(REPORT_STA) scripts/clock_report.tcl,clock_report_flat)

# scheduled offsets
offset-check-band:
	$(call run_report,$(BAND_REPORT_ENV) $(REPORT_OPENROAD) scripts/offset_check.tcl,offset_check_band)

offset-check-top:
	$(call run_report,$(TOP_REPORT_ENV) $(REPORT_OPENROAD) scripts/offset_check.tcl,offset_check_top)

offset-check-flat:
	$(call run_report,$(FLAT_REPORT_ENV) TIMING_SDC=constraints/ofdmrx_func.sdc \
	  $(REPORT_STA) scripts/offset_check.tcl,offset_check_flat)

# hold buffers
hold-share:
	$(call run_report,HOLD_SHARE_LEVELS="ofdmrx_band $(BAND_REPORT_DB) ofdmrx $(TOP_REPORT_DB)" \
	  openroad -exit -no_init -threads 1 scripts/hold_share.tcl,hold_share)

# SLVT share of each level's routed cells
vt-share:
	$(call run_report,VT_SHARE_LEVELS="ofdmrx_band $(BAND_REPORT_DB) ofdmrx $(TOP_REPORT_DB)" \
	  openroad -exit -no_init -threads 1 scripts/vt_share.tcl,vt_share)

# n-wells of the streamed top, partitions included, each touching a tap cell's n-well; the bad inputs
# are copies of the same GDS with taps taken out
well-taps:
	$(call run_report,$(REPORT_PYTHON) scripts/well_taps.py $(TOP_REPORT_GDS),well_taps)

well-taps-bad:
	$(call run_report,$(REPORT_PYTHON) scripts/well_taps_bad.py $(TOP_REPORT_GDS) $(BUILD)/bad/well_taps,well_taps_bad)

# flat timing, one session a mode and corner
# The sessions run one after another, whatever make's -j, because each takes four threads.
$(FLAT_TIMING_RUNS): flat-timing-%:
	$(call run_report,$(FLAT_REPORT_ENV) TIMING_MODE=$(word 1,$(subst -, ,$*)) TIMING_CORNER=$(word 2,$(subst -, ,$*)) \
	  TIMING_SDC=constraints/ofdmrx_$(word 1,$(subst -, ,$*)).sdc $(REPORT_STA) scripts/flat_timing.tcl,flat_timing_$(subst -,_,$*))

flat-timing:
	@status=0; for target in $(FLAT_TIMING_RUNS); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# Every script runs even when an earlier one fails, so that one run shows every figure.
report-targets:
	@status=0; for target in clock-report-band clock-report-flat offset-check-flat hold-share vt-share well-taps flat-timing; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; exit $$status
