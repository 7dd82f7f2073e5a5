# Release 1.2: the patched RTL laid out anew by the 1.0 flow, in a build folder of its own

RELEASE_BUILD = $(BUILD)/release_1_2
RELEASE_BAND_DIR = $(RELEASE_BUILD)/ofdmrx_band
RELEASE_TOP_DIR = $(RELEASE_BUILD)/ofdmrx

# Both file lists come from the sign-off designs of the patched copy, so a file that the patches add is
# synthesised as well.
RELEASE_BAND_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ofdmrx_band_eco.json"))["files"]))')
RELEASE_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ofdmrx_eco.json"))["files"]))')

# The same stages, scripts and thread counts as 1.0. Only the RTL, the build folder, the partition's
# kept core, the top's clock slew repair and its GDS merge differ. Sign-off reports stay where the own
# checks look for them.
# The kept core holds the patched partition at 60.2% where the plan asks 58%, which stands in
# signoff/pending as band_utilization.
RELEASE_BAND_LISTED = utilization floorplan

# The partition keeps the 1.0 core, because the top's fixed outline has no room for a larger one (see
# the specification, "Building release 1.2").
RELEASE_BAND_CORE = 120.582 120.690
# The top's second repair round buffers clock leaves whose register pins exceed 50 ps of slew at SS,
# which keeps them under sign-off's 60 ps at TT (top-20 left ten pins of one leaf at 91 ps).
RELEASE_CLOCK_SLEW = 50

# Flat timing of top-21 read the converter reset removal at band 1's synchronizers at -5.6 ps at FF in
# shift, where the top read +37.8 ps through the partition's view, against the 20 ps that the shift
# rounds allow for (load_timing.tcl). The last round of the top allows 35 ps.
RELEASE_RESET_ALLOWANCE = 35

# With the band phase offsets the registers that take band 0's subcarriers from the row channel were
# placed against band 1's east edge, and global route of top-23 ended with 5 overflows in the margins
# of band 1 and band 3, which have no track below M7 (routing_layers_top.tcl). The rows beside the
# partitions keep 3 um east of them free.
RELEASE_EAST_CORRIDOR = 3.0

# Every core-side net of the partitions enters the top column through the mouth of the row channel or
# of the north strip, and with four phase buses in place of one shared bus both mouths were full at
# the 25% routing reserve: top-24 ended with overflows where nets turned through the partitions'
# margins, while the die as a whole used 19% of its tracks. A 20% reserve gives the mouths 7% more
# tracks, about the 16 nets that each mouth gained, and global route of top-24's tree stage then
# ended with no overflow.
RELEASE_ROUTE_ADJUSTMENT = 0.20

# top-25's detailed route left one M2 spacing marker against the keep-out, on the wire of a repair
# buffer that global route's repair had put at the south strip's east end (routing_layers_top.tcl).
RELEASE_KEEPOUT_CLEARANCE = 1.2

# top-26 signed off its func setup at -57.7 ps on the joint sum into the CORDIC inputs, which carried
# four hold buffers from the shift rounds, against +3.5 ps after the first func round.
RELEASE_SETUP_ROUND = 1

# top-27's trim found the joint phase offset at +89.9 ps against +75 and could only add delay, and the
# clock slew step after it split the offset's leaf. The trim now comes after that step, keeps the
# offset's sinks on one leaf, and may take delay out of the offset's chain.
RELEASE_OFFSET_RETRIM = 1

# top-28's second and third rounds stopped in their incremental routes with DRT-1231 at pins whose
# cells had not moved, so their routed runs route every signal net again from the kept guides.
RELEASE_PATCH_REROUTE = 1

# The last full route of the repair rounds can leave a long wire's far pin just over the slew limit
# (adc2_step_bwd's wire over band 0), so a last round gives such nets wider drivers.
RELEASE_SLEW_ROUND = 1
RELEASE_MAKE = $(MAKE) --no-print-directory BUILD=$(RELEASE_BUILD) SIGNOFF_OUT=$(SIGNOFF_OUT) \
  BAND_RTL="$(RELEASE_BAND_RTL)" TOP_RTL="$(RELEASE_TOP_RTL)" TOP_GDS_MERGE=1 BAND_CORE_SIZE="$(RELEASE_BAND_CORE)" \
  TOP_CLOCK_SLEW=$(RELEASE_CLOCK_SLEW) TOP_FINAL_RESET_ALLOWANCE=$(RELEASE_RESET_ALLOWANCE) \
  TOP_EAST_CORRIDOR=$(RELEASE_EAST_CORRIDOR) TOP_ROUTE_ADJUSTMENT=$(RELEASE_ROUTE_ADJUSTMENT) \
  TOP_KEEPOUT_CLEARANCE=$(RELEASE_KEEPOUT_CLEARANCE) TOP_SETUP_ROUND=$(RELEASE_SETUP_ROUND) \
  TOP_OFFSET_RETRIM=$(RELEASE_OFFSET_RETRIM) TOP_PATCH_REROUTE=$(RELEASE_PATCH_REROUTE) \
  TOP_SLEW_ROUND=$(RELEASE_SLEW_ROUND)

.PHONY: release-band release-top release-band-place release-top-place release-band-report release-images
release-band-place: eco-copy
	$(RELEASE_MAKE) band-place

release-band: eco-copy
	$(RELEASE_MAKE) band-synth band-gds

release-top-place: release-band
	$(RELEASE_MAKE) top-place

release-top: release-band
	$(RELEASE_MAKE) top-synth top-gds $(RELEASE_TOP_DIR)/reports/6_final.png

# timing of the routed partition on extracted parasitics, both modes
release-band-report: release-band
	$(RELEASE_MAKE) band-report

release-images: release-top
	convert $(RELEASE_TOP_DIR)/reports/6_final.png -resize 640x -colors 64 doc/images/ofdmrx_release_1_2.png

# own checks on the release 1.2 databases, with reports apart from 1.0's
RELEASE_REPORT_VARS = BAND_REPORT_DB=$(RELEASE_BAND_DIR)/6_final.odb TOP_REPORT_DB=$(RELEASE_TOP_DIR)/6_final.odb \
  TOP_REPORT_GDS=$(RELEASE_TOP_DIR)/6_final.gds TOP_REPORT_VIEWS=$(RELEASE_TOP_DIR)/views REPORT_DIR=$(BUILD)/reports_eco \
  FLAT_NETLISTS="$(SIGNOFF_OUT)/ofdmrx_eco/layout/final.v $(SIGNOFF_OUT)/ofdmrx_band_eco/layout/final.v" \
  FLAT_SPEF_DIRS="$(SIGNOFF_OUT)/ofdmrx_eco/parasitics $(SIGNOFF_OUT)/ofdmrx_band_eco/parasitics"

.PHONY: eco-reports eco-xcheck eco-scan-shift-band eco-scan-shift-top

eco-reports:
	$(MAKE) --no-print-directory report-targets $(RELEASE_REPORT_VARS)

# the four-state run on the patched RTL and on the partition's routed netlist without its fill and tap
# cells, which have no simulation models
eco-xcheck: release-band
	@mkdir -p $(BUILD)/xcheck_eco
	grep -Ev '^ *(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$' $(RELEASE_BAND_DIR)/6_final.v \
	  > $(BUILD)/xcheck_eco/ofdmrx_band.v
	XCHECK_WORK=$(BUILD)/xcheck_eco scripts/xcheck.sh --designs designs/ofdmrx_eco.json designs/ofdmrx_band_eco.json \
	  --netlist $(BUILD)/xcheck_eco/ofdmrx_band.v

eco-scan-shift-band: release-band
	SCAN_WORK=$(BUILD)/scan_shift_eco scripts/scan_shift.sh ofdmrx_band $(RELEASE_BAND_DIR)/6_final.odb

eco-scan-shift-top: release-top
	SCAN_WORK=$(BUILD)/scan_shift_top_eco scripts/scan_shift.sh ofdmrx $(RELEASE_TOP_DIR)/6_final.odb \
	  $(RELEASE_BAND_DIR)/6_final.odb

# CI's chain on release 1.2, with its configurations; placement runs without setup repair, since CI
# needs the placed database only for its constraint, tap and floorplan checks.
.PHONY: release-ci
release-ci: eco-copy
	$(RELEASE_MAKE) BAND_CONFIG=ofdmrx_band_eco TOP_CONFIG=ofdmrx_eco BAND_PLACE_REPAIR_SETUP=0 \
	  BAND_CHECK_LISTED="$(RELEASE_BAND_LISTED)" ci-level
