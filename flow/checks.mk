# Floorplan and scan checks on the placed databases of both levels

BUILD ?= build
CHECK_OPENROAD = openroad -exit -no_init -threads 1

# items of the partition's check that stand in signoff/pending as misses, comma-separated
BAND_CHECK_LISTED ?=

# 1 where the checked stage has stitched chains, so that open chains fail; both levels stitch at placement.
BAND_CHAINS_STITCHED ?= 1
TOP_CHAINS_STITCHED ?= 1

# One check run: the design, the placed database and the flow's own stage settings. The report is
# kept beside the stage reports, and the exit status is the check's.
define run_floorplan_check
	@mkdir -p $(3)/reports
	$(4) CHECK_DESIGN=$(1) CHECK_PLACED=$(2) $(5) \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(3)/reports/check_floorplan.txt 2>&1; \
	  status=$$?; grep -v '^\(OpenROAD\|Features\|This program\|Components\|\[INFO ORD\)' $(3)/reports/check_floorplan.txt; \
	  exit $$status
endef

.PHONY: check-floorplan-band check-floorplan-top check-floorplan-bad-band check-floorplan-bad-top

check-floorplan-band: $(BUILD)/ofdmrx_band/5_place.odb $(BUILD)/ofdmrx_band/4_scan.odb
	$(call run_floorplan_check,ofdmrx_band,$<,$(BUILD)/ofdmrx_band,$(BAND_STAGE_ENV), \
	  CHECK_FLOORPLAN=$(BUILD)/ofdmrx_band/4_scan.odb CHECK_STITCHED=$(BAND_CHAINS_STITCHED) \
	  $(if $(BAND_CHECK_LISTED),CHECK_LISTED="$(BAND_CHECK_LISTED)"))

check-floorplan-top: $(BUILD)/ofdmrx/5_place.odb
	$(call run_floorplan_check,ofdmrx,$<,$(BUILD)/ofdmrx,$(TOP_STAGE_ENV),CHECK_STITCHED=$(TOP_CHAINS_STITCHED))

# bad inputs
# Each run derives faulty databases and settings from the good placed database in a scratch folder
# and expects every item of the check to fail on its own case.
check-floorplan-bad-band: $(BUILD)/ofdmrx_band/5_place.odb $(BUILD)/ofdmrx_band/4_scan.odb
	@mkdir -p $(BUILD)/ofdmrx_band/reports
	$(BAND_STAGE_ENV) CHECK_DESIGN=ofdmrx_band CHECK_PLACED=$< CHECK_FLOORPLAN=$(BUILD)/ofdmrx_band/4_scan.odb \
	  BAD_DIR=$(BUILD)/ofdmrx_band/bad BAD_REPORT=$(BUILD)/ofdmrx_band/reports/check_floorplan_bad.txt \
	  $(CHECK_OPENROAD) tests/bad/make_bad_inputs.tcl

check-floorplan-bad-top: $(BUILD)/ofdmrx/5_place.odb
	@mkdir -p $(BUILD)/ofdmrx/reports
	$(TOP_STAGE_ENV) CHECK_DESIGN=ofdmrx CHECK_PLACED=$< \
	  BAD_DIR=$(BUILD)/ofdmrx/bad BAD_REPORT=$(BUILD)/ofdmrx/reports/check_floorplan_bad.txt \
	  $(CHECK_OPENROAD) tests/bad/make_bad_inputs.tcl
