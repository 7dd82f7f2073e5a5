# Release 1.1 partition ECO on the routed 1.0 partition

BAND_ECO_DIR = $(BUILD)/ofdmrx_band_eco
BAND_ECO_ORFS = $(abspath $(BAND_ECO_DIR))/orfs
BAND_ECO_ORFS_RESULTS = $(BAND_ECO_ORFS)/results/asap7/ofdmrx_band/base
BAND_ECO_ORFS_REPORTS = $(BAND_ECO_ORFS)/reports/asap7/ofdmrx_band/base
BAND_ECO_LEFS = asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef

# The patched partition's RTL: the 1.0 file list with cp_sync taken from the patched copy.
ECO_COPY ?= $(BUILD)/eco
BAND_ECO_RTL = $(patsubst rtl/%,$(ECO_COPY)/rtl/%,$(BAND_RTL))

BAND_ECO_ORFS_MAKE = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/ofdmrx_band/config.mk) WORK_HOME=$(BAND_ECO_ORFS) \
  BAND_RTL="$(abspath $(BAND_ECO_RTL))" DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE_CELLS)"

.PHONY: band-eco band-eco-synth band-eco-gds

band-eco: $(BAND_ECO_DIR)/7_final.odb
band-eco-gds: $(BAND_ECO_DIR)/7_final.gds
band-eco-synth: $(BAND_ECO_DIR)/1_synth.v

# patched RTL, synthesised for the equivalence check only
$(BAND_ECO_DIR)/1_synth.key: eco-copy band-force
	$(call band_key,$(BAND_ECO_RTL) flow/common.mk flow/ofdmrx_band/config.mk, \
	  echo "$(FLOW_SYNTH_DONT_USE_CELLS)"; yosys -V)

$(BAND_ECO_DIR)/1_synth.v: $(BAND_ECO_DIR)/1_synth.key
	$(BAND_ECO_ORFS_MAKE) clean_synth > /dev/null
	$(BAND_ECO_ORFS_MAKE) synth > $(BAND_ECO_DIR)/1_synth.log 2>&1 || { tail -n 25 $(BAND_ECO_DIR)/1_synth.log; exit 1; }
	cp $(BAND_ECO_ORFS_RESULTS)/1_2_yosys.v $@

# netlist edit at the loss decode, on the 1.0 database
$(BAND_ECO_DIR)/7_1_edit.key: $(BAND_DIR)/6_final.odb band-force
	$(call band_key,$(BAND_DIR)/6_final.key flow/scripts/eco_band_edit.tcl flow/scripts/eco_place.tcl,true)

$(BAND_ECO_DIR)/7_1_edit.odb: $(BAND_DIR)/6_final.odb $(BAND_ECO_DIR)/7_1_edit.key
	@mkdir -p $(BAND_ECO_DIR)/logs $(BAND_ECO_DIR)/reports
	ASAP7_USE_VT="$(FLOW_VT)" ECO_NETS=$(BAND_ECO_DIR)/7_1_edit.nets STAGE_INPUT=$< STAGE_OUTPUT=$@.partial \
	  $(BAND_OPENROAD) -log $(BAND_ECO_DIR)/logs/7_1_edit.log flow/scripts/eco_band_edit.tcl > /dev/null \
	  || { tail -n 25 $(BAND_ECO_DIR)/logs/7_1_edit.log; exit 1; }
	@mv -f $@.partial $@

# the changed nets routed with every other net held, their wiring copied into the edited database
$(BAND_ECO_DIR)/7_2_route.key: $(BAND_ECO_DIR)/7_1_edit.odb band-force
	$(call band_key,$(BAND_ECO_DIR)/7_1_edit.key flow/scripts/eco_route_held.py,true)

$(BAND_ECO_DIR)/7_2_route.odb: $(BAND_ECO_DIR)/7_1_edit.odb $(BAND_ECO_DIR)/7_2_route.key
	ECO_LEFS="$(BAND_ECO_LEFS)" ECO_DEF=$(BAND_ECO_DIR)/7_1_edit.def ECO_EDIT_DB=$< ECO_OUTPUT_DB=$@.partial \
	  ECO_NETS=$(BAND_ECO_DIR)/7_1_edit.nets ECO_ROUTING_LAYERS="-signal M2-M6 -clock M4-M6" \
	  STAGE_REPORTS=$(BAND_ECO_DIR)/reports \
	  openroad -python -exit -threads $(BAND_THREADS) -log $(BAND_ECO_DIR)/logs/7_2_route.log \
	  flow/scripts/eco_route_held.py > $(BAND_ECO_DIR)/logs/7_2_route.out 2>&1 \
	  || { tail -n 25 $(BAND_ECO_DIR)/logs/7_2_route.out; exit 1; }
	@mv -f $@.partial $@

$(BAND_ECO_DIR)/7_final.key: $(BAND_ECO_DIR)/7_2_route.odb band-force
	$(call band_key,$(BAND_ECO_DIR)/7_2_route.key flow/scripts/eco_final.tcl,true)

$(BAND_ECO_DIR)/7_final.odb: $(BAND_ECO_DIR)/7_2_route.odb $(BAND_ECO_DIR)/7_final.key
	STAGE_INPUT=$< STAGE_OUTPUT=$@.partial \
	  $(BAND_OPENROAD) -log $(BAND_ECO_DIR)/logs/7_final.log flow/scripts/eco_final.tcl > /dev/null \
	  || { tail -n 25 $(BAND_ECO_DIR)/logs/7_final.log; exit 1; }
	@mv -f $@.partial $@

# GDS, streamed by the ORFS recipe as the 1.0 partition's
$(BAND_ECO_DIR)/7_final.gds: $(BAND_ECO_DIR)/7_final.odb
	@mkdir -p $(BAND_ECO_ORFS_RESULTS) $(BAND_ECO_ORFS)/logs/asap7/ofdmrx_band/base
	cp $(BAND_ECO_DIR)/7_final.def $(BAND_ECO_ORFS_RESULTS)/6_final.def
	$(BAND_ECO_ORFS_MAKE) do-gds > $(BAND_ECO_DIR)/logs/7_gds.log 2>&1 || { tail -n 25 $(BAND_ECO_DIR)/logs/7_gds.log; exit 1; }
	cp $(BAND_ECO_ORFS_RESULTS)/6_final.gds $@

# clock arrival at every sink of the partition, 1.0 against the ECO, both extracted the same way at SS
# The ECO holds every clock wire, so a sink that moves by more than 0.5 ps fails.
.PHONY: eco-clock-compare
eco-clock-compare: $(BAND_ECO_DIR)/7_final.odb
	@mkdir -p $(REPORT_DIR)
	$(REPORT_ENV) TIMING_DB=$(BAND_DIR)/6_final.odb TIMING_SDC=constraints/ofdmrx_band_func.sdc \
	  CLOCK_ARRIVALS=$(REPORT_DIR)/clock_arrivals_1_0.csv $(REPORT_OPENROAD) scripts/clock_arrivals.tcl \
	  > $(REPORT_DIR)/clock_arrivals_1_0.txt 2>&1 || { tail -n 5 $(REPORT_DIR)/clock_arrivals_1_0.txt; exit 1; }
	$(REPORT_ENV) TIMING_DB=$(BAND_ECO_DIR)/7_final.odb TIMING_SDC=constraints/ofdmrx_band_func.sdc \
	  CLOCK_ARRIVALS=$(REPORT_DIR)/clock_arrivals_eco.csv $(REPORT_OPENROAD) scripts/clock_arrivals.tcl \
	  > $(REPORT_DIR)/clock_arrivals_eco.txt 2>&1 || { tail -n 5 $(REPORT_DIR)/clock_arrivals_eco.txt; exit 1; }
	$(PYTHON) scripts/clock_compare.py $(REPORT_DIR)/clock_arrivals_1_0.csv $(REPORT_DIR)/clock_arrivals_eco.csv 0.5 \
	  > $(REPORT_DIR)/clock_compare.txt; status=$$?; cat $(REPORT_DIR)/clock_compare.txt; exit $$status
