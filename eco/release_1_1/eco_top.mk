# Release 1.1 top ECO on the routed 1.0 top: the ECO partition's views and one offset trim (a swap of
# the joint phase offset's leaf buffer to a slower threshold-voltage flavour)

TOP_ECO_DIR = $(BUILD)/ofdmrx_eco
TOP_ECO_VIEWS = $(TOP_ECO_DIR)/views
TOP_ECO_ORFS = $(abspath $(TOP_ECO_DIR))/orfs
TOP_ECO_ORFS_RESULTS = $(TOP_ECO_ORFS)/results/asap7/ofdmrx/base
TOP_ECO_RTL = $(patsubst rtl/%,$(ECO_COPY)/rtl/%,$(TOP_RTL))
TOP_ECO_BAND_LIBS = $(foreach corner,slow typical fast,$(TOP_ECO_VIEWS)/ofdmrx_band_$(corner).lib)
TOP_ECO_BAND_LEF = $(TOP_ECO_VIEWS)/ofdmrx_band.lef
TOP_ECO_ORFS_MAKE = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/ofdmrx/config.mk) WORK_HOME=$(TOP_ECO_ORFS) \
  TOP_RTL="$(abspath $(TOP_ECO_RTL))" TOP_SRAM_LIB=$(abspath $(TOP_SRAM_LIB)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)"

# The trim stage times with the ECO partition's views, as the sign-off run does.
TOP_ECO_STAGE_ENV = $(TOP_STAGE_ENV) \
  MACRO_LIBS_SLOW="$(TOP_ECO_VIEWS)/ofdmrx_band_slow.lib $(TOP_SRAM_LIB)" \
  MACRO_LIBS_FAST="$(TOP_ECO_VIEWS)/ofdmrx_band_fast.lib $(TOP_SRAM_LIB)" \
  STAGE_REPORTS=$(TOP_ECO_DIR)/reports

# Flat, the 1.0 joint phase offset sinks read +61.7 to +68.6 ps against +75 ps. Any delay of 3.3 to
# 16.4 ps brings every sink within 10 ps, and 9.9 ps centres them.
TOP_TRIM_ENV = CLOCK_OFFSETS=$(TOP_OFFSETS) TRIM_OFFSET=joint_phase_cordic_input TRIM_PS=9.9 TRIM_MIN_PS=3.3 \
  TRIM_MAX_PS=16.4

.PHONY: top-eco top-eco-gds top-eco-synth top-eco-views

top-eco: $(TOP_ECO_DIR)/7_final.odb
top-eco-gds: $(TOP_ECO_DIR)/7_final.gds $(TOP_ECO_BAND_LEF)
top-eco-synth: $(TOP_ECO_DIR)/1_synth.v
top-eco-views: $(TOP_ECO_BAND_LIBS) $(TOP_ECO_BAND_LEF)

# patched RTL, synthesised for the equivalence check only
$(TOP_ECO_DIR)/1_synth.key: eco-copy $(TOP_SRAM_LIB) top-force
	$(call top_key,$(TOP_ECO_RTL) $(TOP_SDC) $(TOP_SRAM_LIB) flow/common.mk flow/ofdmrx/config.mk, \
	  echo "$(FLOW_DONT_USE_CELLS)"; yosys -V)

$(TOP_ECO_DIR)/1_synth.v: $(TOP_ECO_DIR)/1_synth.key
	$(TOP_ECO_ORFS_MAKE) clean_synth > /dev/null
	$(TOP_ECO_ORFS_MAKE) $(TOP_ECO_ORFS_RESULTS)/1_2_yosys.v > $(TOP_ECO_DIR)/1_synth.log 2>&1 \
	  || { tail -n 25 $(TOP_ECO_DIR)/1_synth.log; exit 1; }
	cp $(TOP_ECO_ORFS_RESULTS)/1_2_yosys.v $@

# partition views from the ECO database, one session a corner and mode as for 1.0
$(TOP_ECO_DIR)/0_views.key: $(BAND_ECO_DIR)/7_final.odb top-force
	$(call top_key,$(BAND_ECO_DIR)/7_final.key $(TOP_VIEW_FILES),echo "$(TOP_VIEW_ENV)")

define band_eco_view
	PLATFORM_DIR=$(TOP_PLATFORM) ABSTRACT_CORNER=$* BAND_ODB=$(BAND_ECO_DIR)/7_final.odb $(TOP_VIEW_ENV) $(2) \
	  BAND_SDC=constraints/ofdmrx_band_$(1).sdc ABSTRACT_LIB=$(TOP_ECO_VIEWS)/modes/ofdmrx_band_$*_$(1).lib \
	  ABSTRACT_SPEF=$(TOP_ECO_VIEWS)/ofdmrx_band_$*.spef \
	  $(TOP_OPENROAD) -log $(TOP_ECO_DIR)/logs/0_views_$*_$(1).log flow/scripts/abstract_band.tcl > /dev/null \
	  || { tail -n 25 $(TOP_ECO_DIR)/logs/0_views_$*_$(1).log; exit 1; }
endef

$(TOP_ECO_VIEWS)/ofdmrx_band_%.lib: $(TOP_ECO_DIR)/0_views.key
	@mkdir -p $(TOP_ECO_DIR)/logs $(TOP_ECO_VIEWS)/modes
	$(call band_eco_view,func,ABSTRACT_EXTRACT=1)
	$(call band_eco_view,shift,ABSTRACT_EXTRACT=0)
	VIEW_FUNC=$(TOP_ECO_VIEWS)/modes/ofdmrx_band_$*_func.lib VIEW_SHIFT=$(TOP_ECO_VIEWS)/modes/ofdmrx_band_$*_shift.lib \
	  VIEW_OUTPUT=$@ $(TOP_OPENROAD) -log $(TOP_ECO_DIR)/logs/0_views_$*.log flow/scripts/merge_band_views.tcl > /dev/null \
	  || { tail -n 25 $(TOP_ECO_DIR)/logs/0_views_$*.log; exit 1; }

# The ECO keeps the partition's pins and outline, so its LEF must equal the one that the 1.0 top was
# built with.
$(TOP_ECO_BAND_LEF): $(TOP_ECO_BAND_LIBS) $(TOP_BAND_LEF)
	VIEW_DB=$(BAND_ECO_DIR)/7_final.odb VIEW_LEF=$@.partial \
	  $(TOP_OPENROAD) -log $(TOP_ECO_DIR)/logs/0_views_lef.log flow/scripts/level_views.tcl > /dev/null \
	  || { tail -n 25 $(TOP_ECO_DIR)/logs/0_views_lef.log; exit 1; }
	diff -q $(TOP_BAND_LEF) $@.partial
	@mv -f $@.partial $@

# offset trim on the routed 1.0 top
$(TOP_ECO_DIR)/7_1_trim.key: $(TOP_DIR)/6_final.odb $(TOP_ECO_BAND_LIBS) top-force
	$(call top_key,$(TOP_DIR)/6_final.key $(TOP_ECO_DIR)/0_views.key flow/scripts/eco_top_trim.tcl \
	  flow/scripts/eco_place.tcl flow/scripts/load_timing.tcl $(TOP_SDC) $(TOP_OFFSETS),echo "$(TOP_TRIM_ENV)")

$(TOP_ECO_DIR)/7_1_trim.odb: $(TOP_DIR)/6_final.odb $(TOP_ECO_DIR)/7_1_trim.key
	@mkdir -p $(TOP_ECO_DIR)/logs $(TOP_ECO_DIR)/reports
	$(TOP_ECO_STAGE_ENV) $(TOP_TRIM_ENV) ECO_NETS=$(TOP_ECO_DIR)/7_1_trim.nets STAGE_INPUT=$< STAGE_OUTPUT=$@.partial \
	  $(TOP_OPENROAD) -log $(TOP_ECO_DIR)/logs/7_1_trim.log flow/scripts/eco_top_trim.tcl > /dev/null \
	  || { tail -n 25 $(TOP_ECO_DIR)/logs/7_1_trim.log; exit 1; }
	@mv -f $@.partial $@

# The trim swaps one cell for a flavour of the same footprint and changes no net, so nothing is routed
# again: the final stage checks placement and connectivity and writes the database.
$(TOP_ECO_DIR)/7_final.key: $(TOP_ECO_DIR)/7_1_trim.odb top-force
	$(call top_key,$(TOP_ECO_DIR)/7_1_trim.key flow/scripts/eco_final.tcl,true)

$(TOP_ECO_DIR)/7_final.odb: $(TOP_ECO_DIR)/7_1_trim.odb $(TOP_ECO_DIR)/7_final.key
	STAGE_INPUT=$< STAGE_OUTPUT=$@.partial ECO_NETS=$(TOP_ECO_DIR)/7_1_trim.nets ECO_EXTRA_NETS=/dev/null \
	  ECO_MOVED_NETS=/dev/null ECO_BLOCKAGES_OUT=$(TOP_ECO_DIR)/7_2_new_blockages.txt \
	  $(TOP_OPENROAD) -log $(TOP_ECO_DIR)/logs/7_final.log flow/scripts/eco_final.tcl > /dev/null \
	  || { tail -n 25 $(TOP_ECO_DIR)/logs/7_final.log; exit 1; }
	@mv -f $@.partial $@

# GDS
# The top is streamed with the partition as an empty cell, and the ECO partition's GDS is then copied
# into it, so that every cell has one definition and no unmapped layer is left (see the integration
# notes, GDS merge).
$(TOP_ECO_DIR)/7_final.gds: $(TOP_ECO_DIR)/7_final.odb $(BAND_ECO_DIR)/7_final.gds flow/scripts/stream_merge.py
	@mkdir -p $(TOP_ECO_ORFS_RESULTS) $(TOP_ECO_ORFS)/logs/asap7/ofdmrx/base
	cp $(TOP_ECO_DIR)/7_final.def $(TOP_ECO_ORFS_RESULTS)/6_final.def
	$(TOP_ECO_ORFS_MAKE) ADDITIONAL_LEFS="$(TOP_GDS_LEFS)" GDS_ALLOW_EMPTY='fakeregfile_.*|ofdmrx_band' \
	  do-gds > $(TOP_ECO_DIR)/logs/7_gds.log 2>&1 || { tail -n 25 $(TOP_ECO_DIR)/logs/7_gds.log; exit 1; }
	$(REPORT_PYTHON) flow/scripts/stream_merge.py $(TOP_ECO_ORFS_RESULTS)/6_final.gds $(BAND_ECO_DIR)/7_final.gds \
	  $(TOP_ECO_DIR)/7_final.partial.gds --layers $(TOP_PLATFORM)/KLayout/asap7.lyp
	@mv -f $(TOP_ECO_DIR)/7_final.partial.gds $@

# own checks on the ECO databases
# The report targets read the ECO databases, views and sign-off netlists in place of 1.0's, and keep
# their reports apart.
ECO_REPORT_VARS = BAND_REPORT_DB=$(BAND_ECO_DIR)/7_final.odb TOP_REPORT_DB=$(TOP_ECO_DIR)/7_final.odb \
  TOP_REPORT_GDS=$(TOP_ECO_DIR)/7_final.gds TOP_REPORT_VIEWS=$(TOP_ECO_VIEWS) REPORT_DIR=$(BUILD)/reports_eco \
  FLAT_NETLISTS="$(SIGNOFF_OUT)/ofdmrx_eco/layout/final.v $(SIGNOFF_OUT)/ofdmrx_band_eco/layout/final.v" \
  FLAT_SPEF_DIRS="$(SIGNOFF_OUT)/ofdmrx_eco/parasitics $(SIGNOFF_OUT)/ofdmrx_band_eco/parasitics"

.PHONY: eco-reports eco-xcheck eco-scan-shift-band eco-scan-shift-top

eco-reports:
	$(MAKE) --no-print-directory report-targets $(ECO_REPORT_VARS)

# RTL with the patched cp_sync, and the ECO partition's routed netlist without its fill and tap cells,
# which have no simulation models
eco-xcheck: eco-copy $(BAND_ECO_DIR)/7_final.odb
	@mkdir -p $(BUILD)/xcheck_eco
	grep -Ev '^ *(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$' $(BAND_ECO_DIR)/7_final.v \
	  > $(BUILD)/xcheck_eco/ofdmrx_band_eco.v
	XCHECK_WORK=$(BUILD)/xcheck_eco scripts/xcheck.sh --replace $(ECO_COPY)/rtl/cp_sync.sv \
	  --netlist $(BUILD)/xcheck_eco/ofdmrx_band_eco.v

eco-scan-shift-band: $(BAND_ECO_DIR)/7_final.odb
	SCAN_WORK=$(BUILD)/scan_shift_eco scripts/scan_shift.sh ofdmrx_band $(BAND_ECO_DIR)/7_final.odb

eco-scan-shift-top: $(TOP_ECO_DIR)/7_final.odb $(BAND_ECO_DIR)/7_final.odb
	SCAN_WORK=$(BUILD)/scan_shift_top_eco scripts/scan_shift.sh ofdmrx $(TOP_ECO_DIR)/7_final.odb \
	  $(BAND_ECO_DIR)/7_final.odb
