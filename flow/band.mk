# ofdmrx_band partition: ORFS synthesis, then the project's own stages through routing and GDS

BUILD ?= build
BAND_DIR = $(BUILD)/ofdmrx_band
BAND_ORFS = $(abspath $(BAND_DIR))/orfs
BAND_ORFS_RESULTS = $(BAND_ORFS)/results/asap7/ofdmrx_band/base
BAND_ORFS_REPORTS = $(BAND_ORFS)/reports/asap7/ofdmrx_band/base
# The partition's RTL is the file list of its sign-off design, so edits to top-only files leave it alone.
BAND_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ofdmrx_band.json"))["files"]))')
BAND_SDC = constraints/ofdmrx_band_func.sdc

# ORFS runs serially: under make -j its synthesis starts yosys once for each output, and the two
# runs write one mem.json.
BAND_ORFS_MAKE = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/ofdmrx_band/config.mk) WORK_HOME=$(BAND_ORFS) \
  BAND_RTL="$(abspath $(BAND_RTL))" DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE_CELLS)"

# Settings of the own stages, read by the scripts from the environment.
# Timing-driven global placement is off: at 60,000 cells its first timing pass (the resizer's full
# rebuffering of every net) had not finished after 13 minutes, where the whole stage takes four without.
# BAND_PLACE_TIMING_DRIVEN=1 turns it back on.
BAND_PLACE_TIMING_DRIVEN ?= 0
# Setup repair in placement takes two thirds of the stage. CI, which needs the placed database only for
# its constraint, tap and floorplan checks, turns it off.
BAND_PLACE_REPAIR_SETUP ?= 1
BAND_STAGE_ENV = ASAP7_USE_VT="$(FLOW_VT)" DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE_CELLS)" \
  SETUP_REPAIR_CELLS="$(FLOW_SLVT_CELLS)" PLACE_REPAIR_SETUP=$(BAND_PLACE_REPAIR_SETUP) SCAN_CHAINS="core_clk smp_clk" \
  TOP_ROUTING_LAYER=M6 CORE_UTILIZATION=0.58 PLACE_DENSITY=0.66 PLACE_TIMING_DRIVEN=$(BAND_PLACE_TIMING_DRIVEN) \
  SCAN_ENABLE_PORT=scan_en SCAN_CLOCK_PORT=scan_clk \
  STAGE_SDC=$(BAND_SDC) STAGE_REPORTS=$(BAND_DIR)/reports $(if $(BAND_CORE_SIZE),BAND_CORE_SIZE="$(BAND_CORE_SIZE)")

BAND_OPENROAD = openroad -exit -no_init -threads $(BAND_THREADS)

# Content stamps
# A stage's key file holds a hash of everything the stage reads, the previous stage's key included, and
# is rewritten only when that hash changes. A database depends on its key and on the database before it,
# both of which live in the build folder, so a stage reruns when content changes and never because a
# fresh checkout has new file dates.
define band_key
	@mkdir -p $(@D)
	@{ $(2); cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# One stage script: the previous database is the first prerequisite, and the new one appears only
# when the script has passed every check.
define band_stage
	@mkdir -p $(BAND_DIR)/logs
	$(BAND_STAGE_ENV) $(2) STAGE_INPUT=$< STAGE_OUTPUT=$@.partial \
	  $(BAND_OPENROAD) -log $(BAND_DIR)/logs/$(basename $(@F)).log $(1) > /dev/null \
	  || { tail -n 25 $(BAND_DIR)/logs/$(basename $(@F)).log; exit 1; }
	@mv -f $@.partial $@
endef

.PHONY: band-synth band-floorplan band-pdn band-scan band-place band-image band-force
.PHONY: band-cts band-shift band-groute band-droute band-route band-gds band-report band-vt-share
band-synth: $(BAND_DIR)/1_synth.odb
band-floorplan: $(BAND_DIR)/2_floorplan.odb
band-pdn: $(BAND_DIR)/3_pdn.odb
band-scan: $(BAND_DIR)/4_scan.odb
band-place: $(BAND_DIR)/5_place.odb
band-image: $(BAND_DIR)/reports/5_place.png
band-cts: $(BAND_DIR)/6_1_cts.odb
band-shift: $(BAND_DIR)/6_2_shift.odb
band-groute: $(BAND_DIR)/6_3_groute.odb
band-droute: $(BAND_DIR)/6_4_droute.odb
band-route: $(BAND_DIR)/6_final.odb
band-gds: $(BAND_DIR)/6_final.gds

# synthesis
$(BAND_DIR)/1_synth.key: band-force
	$(call band_key,$(BAND_RTL) flow/common.mk flow/ofdmrx_band/config.mk, \
	  echo "$(FLOW_SYNTH_DONT_USE_CELLS) $(abspath $(BAND_RTL))"; yosys -V; openroad -version)

$(BAND_DIR)/1_synth.odb: $(BAND_DIR)/1_synth.key
	$(BAND_ORFS_MAKE) clean_synth > /dev/null
	$(BAND_ORFS_MAKE) synth
	cp $(BAND_ORFS_RESULTS)/1_2_yosys.v $(BAND_DIR)/1_synth.v
	cp $(BAND_ORFS_REPORTS)/synth_stat.txt $(BAND_DIR)/1_synth_stat.txt
	cp $(BAND_ORFS_RESULTS)/1_synth.odb $@

# floorplan
$(BAND_DIR)/2_floorplan.key: $(BAND_DIR)/1_synth.odb band-force
	$(call band_key,$(BAND_DIR)/1_synth.key flow/scripts/floorplan_band.tcl,echo "$(BAND_STAGE_ENV)")

$(BAND_DIR)/2_floorplan.odb: $(BAND_DIR)/1_synth.odb $(BAND_DIR)/2_floorplan.key
	$(call band_stage,flow/scripts/floorplan_band.tcl)

# power grid
$(BAND_DIR)/3_pdn.key: $(BAND_DIR)/2_floorplan.odb band-force
	$(call band_key,$(BAND_DIR)/2_floorplan.key flow/scripts/pdn_band.tcl,true)

$(BAND_DIR)/3_pdn.odb: $(BAND_DIR)/2_floorplan.odb $(BAND_DIR)/3_pdn.key
	$(call band_stage,flow/scripts/pdn_band.tcl)

# scan flops
$(BAND_DIR)/4_scan.key: $(BAND_DIR)/3_pdn.odb band-force
	$(call band_key,$(BAND_DIR)/3_pdn.key flow/scripts/scan_swap.tcl,true)

$(BAND_DIR)/4_scan.odb: $(BAND_DIR)/3_pdn.odb $(BAND_DIR)/4_scan.key
	$(call band_stage,flow/scripts/scan_swap.tcl)

# placement
$(BAND_DIR)/5_place.key: $(BAND_DIR)/4_scan.odb band-force
	$(call band_key,$(BAND_DIR)/4_scan.key flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/load_timing.tcl $(BAND_SDC),true)

$(BAND_DIR)/5_place.odb: $(BAND_DIR)/4_scan.odb $(BAND_DIR)/5_place.key
	$(call band_stage,flow/scripts/place.tcl)

# Settings of the stages after placement. The hold margin covers the partition's hold reading a few
# ps worse in flat timing at the top than alone.
BAND_SHIFT_SDC = constraints/ofdmrx_band_shift.sdc
BAND_REPAIR_ENV = SETUP_MARGIN=10 HOLD_MARGIN=10 ROUTE_ADJUSTMENT=0.25
BAND_TIMING_FILES = flow/scripts/load_timing.tcl flow/scripts/slack_band.tcl /opt/signoff/sdc.tcl

# clock tree and repair, functional mode
$(BAND_DIR)/6_1_cts.key: $(BAND_DIR)/5_place.odb band-force
	$(call band_key,$(BAND_DIR)/5_place.key flow/scripts/cts_band.tcl $(BAND_TIMING_FILES) $(BAND_SDC), \
	  echo "$(BAND_REPAIR_ENV)")

$(BAND_DIR)/6_1_cts.odb: $(BAND_DIR)/5_place.odb $(BAND_DIR)/6_1_cts.key
	$(call band_stage,flow/scripts/cts_band.tcl,$(BAND_REPAIR_ENV))

# hold repair in scan shift
$(BAND_DIR)/6_2_shift.key: $(BAND_DIR)/6_1_cts.odb band-force
	$(call band_key,$(BAND_DIR)/6_1_cts.key flow/scripts/cts_shift_band.tcl $(BAND_TIMING_FILES) $(BAND_SHIFT_SDC), \
	  echo "$(BAND_REPAIR_ENV)")

$(BAND_DIR)/6_2_shift.odb: $(BAND_DIR)/6_1_cts.odb $(BAND_DIR)/6_2_shift.key
	$(call band_stage,flow/scripts/cts_shift_band.tcl,$(BAND_REPAIR_ENV) STAGE_SDC=$(BAND_SHIFT_SDC))

# global route
$(BAND_DIR)/6_3_groute.key: $(BAND_DIR)/6_2_shift.odb band-force
	$(call band_key,$(BAND_DIR)/6_2_shift.key flow/scripts/global_route_band.tcl $(BAND_TIMING_FILES) $(BAND_SDC), \
	  echo "$(BAND_REPAIR_ENV)")

$(BAND_DIR)/6_3_groute.odb: $(BAND_DIR)/6_2_shift.odb $(BAND_DIR)/6_3_groute.key
	$(call band_stage,flow/scripts/global_route_band.tcl,$(BAND_REPAIR_ENV))

# detailed route
$(BAND_DIR)/6_4_droute.key: $(BAND_DIR)/6_3_groute.odb band-force
	$(call band_key,$(BAND_DIR)/6_3_groute.key flow/scripts/detail_route_band.tcl,true)

$(BAND_DIR)/6_4_droute.odb: $(BAND_DIR)/6_3_groute.odb $(BAND_DIR)/6_4_droute.key
	$(call band_stage,flow/scripts/detail_route_band.tcl)

# fill and final views; the final names are the ones that sign-off reads
$(BAND_DIR)/6_final.key: $(BAND_DIR)/6_4_droute.odb band-force
	$(call band_key,$(BAND_DIR)/6_4_droute.key flow/scripts/fill_band.tcl,true)

$(BAND_DIR)/6_final.odb: $(BAND_DIR)/6_4_droute.odb $(BAND_DIR)/6_final.key
	$(call band_stage,flow/scripts/fill_band.tcl)

# GDS, streamed by the ORFS recipe from the ORFS results folder, where its layer setup finds the LEFs
$(BAND_DIR)/6_final.gds: $(BAND_DIR)/6_final.odb
	cp $(BAND_DIR)/6_final.def $(BAND_ORFS_RESULTS)/6_final.def
	$(BAND_ORFS_MAKE) do-gds > $(BAND_DIR)/logs/6_gds.log 2>&1 || { tail -n 25 $(BAND_DIR)/logs/6_gds.log; exit 1; }
	cp $(BAND_ORFS_RESULTS)/6_final.gds $@

# timing on extracted parasitics, both modes
band-report: $(BAND_DIR)/6_final.odb
	$(BAND_STAGE_ENV) STAGE_INPUT=$< REPORT_MODE=func \
	  $(BAND_OPENROAD) -log $(BAND_DIR)/logs/6_report_func.log flow/scripts/report_band.tcl > /dev/null
	$(BAND_STAGE_ENV) STAGE_INPUT=$< REPORT_MODE=shift STAGE_SDC=$(BAND_SHIFT_SDC) \
	  $(BAND_OPENROAD) -log $(BAND_DIR)/logs/6_report_shift.log flow/scripts/report_band.tcl > /dev/null
	cat $(BAND_DIR)/reports/final_func_summary.txt $(BAND_DIR)/reports/final_shift_summary.txt

# SLVT share of the partition's cells, on the latest database named here
BAND_VT_DB ?= $(BAND_DIR)/5_place.odb
band-vt-share: $(BAND_VT_DB)
	@mkdir -p $(BAND_DIR)/reports
	VT_SHARE_LEVELS="ofdmrx_band $(BAND_VT_DB)" openroad -exit -no_init -threads 1 scripts/vt_share.tcl \
	  > $(BAND_DIR)/reports/vt_share.txt 2>&1; status=$$?; grep '^\(PASS\|FAIL\)' $(BAND_DIR)/reports/vt_share.txt; \
	  exit $$status

# placement picture, one highlight color a unit
BAND_UNITS = u_input_fifo/* u_cp_sync/* u_phase_detector/* u_backend/u_nco/* u_backend/u_fft/* \
  u_backend/u_pilot/* u_backend/u_freq/*

$(BAND_DIR)/reports/5_place.png: $(BAND_DIR)/5_place.odb flow/scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$< STAGE_IMAGE=$@ STAGE_IMAGE_GROUPS="$(BAND_UNITS)" \
	  $(BAND_OPENROAD) -log $(BAND_DIR)/logs/5_place_image.log flow/scripts/layout_image.tcl > /dev/null

band-force:
