# Jaconet-OFDMRX: generated inputs, flow stages and sign-off

BUILD = build
PYTHON ?= python3
SIGNOFF ?= signoff
# cores for each sign-off run
SIGNOFF_JOBS ?= 4
# options of the two sign-off runs of make signoff (--release for a release build)
SIGNOFF_RUN_ARGS ?=

export PROJECT_ROOT := $(CURDIR)

include flow/common.mk
include flow/band.mk
include flow/top.mk
include flow/top_route.mk
include flow/eco_function.mk
include flow/release.mk
include flow/handoff.mk
include flow/checks.mk
include flow/sim.mk
include flow/report.mk

.PHONY: all tables cases place signoff check check-band check-top coverage coverage-band coverage-top
.PHONY: mutants mutants-band mutants-top early early-band early-top ci ci-level ci-early-top images clean

all: place

# generated inputs
tables:
	$(PYTHON) model/gen_rtl_tables.py

cases:
	$(PYTHON) model/gen_cases.py

# both levels through placement, and the partition on to GDS
place: band-place top-place

# Release 1.2 and release 1.0, each with its sign-off runs and own checks, in two chains that make -j
# runs side by side; every step runs even when an earlier one fails, and each chain keeps its status
# for the last step.
signoff: signoff-1.0-run signoff-eco-run
	@status=0; \
	  for run in signoff_1_0 signoff_eco; do [ "$$(cat $(BUILD)/$$run.status)" = 0 ] || status=1; done; \
	  exit $$status

# cores of a partition's run while the top's flow goes on beside it
SIGNOFF_BAND_JOBS ?= 3

.PHONY: signoff-eco signoff-eco-run signoff-band-eco-run signoff-1.0 signoff-1.0-run signoff-band-run
signoff-eco: signoff-eco-run
	@exit $$(cat $(BUILD)/signoff_eco.status)

# Release 1.2, laid out anew from the patched RTL, under the two ECO configurations
# The [frozen] tables compare each level with its 1.0 database, so each run also waits for that.
signoff-eco-run: signoff-band-eco-run release-top top-route eco-xcheck eco-scan-shift-top
	@rm -f $(BUILD)/signoff_eco.status
	@status=$$(cat $(BUILD)/signoff_band_eco.status); \
	  $(SIGNOFF) run signoff/ofdmrx_eco.toml $(SIGNOFF_RUN_ARGS) -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) --no-print-directory eco-reports || status=1; \
	  $(MAKE) --no-print-directory handoff || status=1; \
	  $(MAKE) --no-print-directory handoff-check || status=1; \
	  echo $$status > $(BUILD)/signoff_eco.status

signoff-band-eco-run: release-band band-route eco-scan-shift-band
	@rm -f $(BUILD)/signoff_band_eco.status
	@status=0; $(SIGNOFF) run signoff/ofdmrx_band_eco.toml $(SIGNOFF_RUN_ARGS) -j $(SIGNOFF_BAND_JOBS) || status=1; \
	  echo $$status > $(BUILD)/signoff_band_eco.status

# Release 1.0 on its own databases, with its own hand-off views and checks
signoff-1.0: signoff-1.0-run
	@exit $$(cat $(BUILD)/signoff_1_0.status)

signoff-1.0-run: signoff-band-run top-gds xcheck scan-shift-top
	@rm -f $(BUILD)/signoff_1_0.status
	@status=$$(cat $(BUILD)/signoff_band.status); \
	  $(SIGNOFF) run signoff/ofdmrx.toml $(SIGNOFF_RUN_ARGS) -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) --no-print-directory report-targets || status=1; \
	  $(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.0 || status=1; \
	  $(MAKE) --no-print-directory handoff-check HANDOFF_RELEASE=1.0 || status=1; \
	  echo $$status > $(BUILD)/signoff_1_0.status

signoff-band-run: band-gds scan-shift-band
	@rm -f $(BUILD)/signoff_band.status
	@status=0; $(SIGNOFF) run signoff/ofdmrx_band.toml $(SIGNOFF_RUN_ARGS) -j $(SIGNOFF_BAND_JOBS) || status=1; \
	  echo $$status > $(BUILD)/signoff_band.status

# function checks of both levels on the RTL
check: check-band check-top

check-band:
	$(SIGNOFF) run signoff/ofdmrx_band.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ofdmrx_band.check

check-top:
	$(SIGNOFF) run signoff/ofdmrx.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ofdmrx.check

# Configurations of the targets below; release 1.2's chain names its own (release.mk).
BAND_CONFIG ?= ofdmrx_band
TOP_CONFIG ?= ofdmrx

# line and branch coverage of all bench runs
coverage: coverage-band coverage-top

coverage-band:
	$(SIGNOFF) run signoff/$(BAND_CONFIG).toml --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(BAND_CONFIG).coverage

coverage-top:
	$(SIGNOFF) run signoff/$(TOP_CONFIG).toml --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP_CONFIG).coverage

# error-injection runs of both benches
mutants: mutants-band mutants-top

mutants-band:
	$(SIGNOFF) run signoff/$(BAND_CONFIG).toml --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(BAND_CONFIG).mutants

mutants-top:
	$(SIGNOFF) run signoff/$(TOP_CONFIG).toml --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP_CONFIG).mutants

# constraints and taps of every level before routing: the placed partition, the top's synthesized netlist
early: early-band early-top

early-band: band-place
	$(SIGNOFF) run signoff/$(BAND_CONFIG).toml --early $(BUILD)/ofdmrx_band/5_place.odb -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/$(BAND_CONFIG).early

early-top: top-synth $(TOP_BAND_LEF)
	$(SIGNOFF) run signoff/$(TOP_CONFIG).toml --early $(BUILD)/ofdmrx/1_synth.v -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/$(TOP_CONFIG).early

# CI: the function checks of release 1.0 and 1.2, then mutants, coverage, placement, floorplan check and
# early runs of release 1.2, the design under work. The partition's chain through placement is the
# longest, so it comes first, and it is placed without setup repair.
ci: check eco-check release-ci

# CI does not route the partition, so the top's early run takes views of the placed one.
ci-level: band-place mutants-top mutants-band coverage check-floorplan-band early-band ci-early-top

ci-early-top: band-place top-synth
	$(MAKE) --no-print-directory early-top BAND_VIEW_ODB=$(BUILD)/ofdmrx_band/5_place.odb BAND_CLOCK_TREE=0 \
	  BAND_PLACE_REPAIR_SETUP=$(BAND_PLACE_REPAIR_SETUP)

# the README's layout pictures, reduced from the placement stages' own images
images: $(BUILD)/ofdmrx/reports/6_final.png $(BAND_DIR)/reports/5_place.png
	convert $(BUILD)/ofdmrx/reports/6_final.png -resize 640x -colors 64 doc/images/ofdmrx_final.png
	convert $(BUILD)/ofdmrx/reports/5_place.png -resize 640x -colors 64 doc/images/ofdmrx_place.png
	convert $(BUILD)/ofdmrx_band/reports/5_place.png -resize 480x -colors 64 doc/images/ofdmrx_band_place.png
	DETAIL_AREA="0 0 24 5" DETAIL_CELLS="*_port*" DETAIL_IMAGE=$(BUILD)/ofdmrx/reports/6_final_south_strip.png \
	  STAGE_INPUT=$(BUILD)/ofdmrx/6_final.odb QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 4 -log $(BUILD)/ofdmrx/logs/6_final_south_strip.log flow/scripts/layout_detail.tcl > /dev/null
	convert $(BUILD)/ofdmrx/reports/6_final_south_strip.png -colors 64 doc/images/ofdmrx_south_strip.png

clean:
	rm -rf $(BUILD)/ofdmrx_band $(BUILD)/ofdmrx $(BUILD)/signoff
