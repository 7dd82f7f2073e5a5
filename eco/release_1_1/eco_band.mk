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
# A design rule marker on a changed net becomes a small routing blockage, and the changed nets are
# routed again, for ECO_ROUTE_ROUNDS rounds. The last round lets ECO_MARKERS_ALLOWED markers through.
# Arguments: folder, edited database, LEFs, routing layers.
# The router does not hold corner spacing (M2 and M3, 0.02 um) against the held nets' special wiring.
# Neighbour rounds, a free region and blockages 10 to 30 nm round the markers did not close it; blockages
# 5 nm round each marker did, in three rounds. The partition's one round starts from the twelve that those
# rounds found (flow/ofdmrx_band/eco_blockages.txt) and allows no marker.
ECO_ROUTE_ROUNDS ?= 1
ECO_MARKERS_ALLOWED ?= 0
# routing blockages of the first round (layer and box in um, a line each), and the held route's threads
BAND_ECO_BLOCKAGES ?= flow/ofdmrx_band/eco_blockages.txt
ECO_ROUTE_THREADS ?= 4
define eco_route_rounds
	@: > $(1)/7_2_extra.nets
	@cp $(BAND_ECO_BLOCKAGES) $(1)/7_2_blockages.txt
	@set -e; for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
	  echo "ECO route round $$round: $$(grep -c '^[A-Z]' $(1)/7_2_blockages.txt) blockages"; \
	  ECO_LEFS="$(3)" ECO_DEF=$(basename $(2)).def ECO_EDIT_DB=$(2) ECO_OUTPUT_DB=$(1)/7_2_route.odb \
	    ECO_NETS=$(basename $(2)).nets ECO_EXTRA_NETS=$(1)/7_2_extra.nets ECO_MOVED_NETS=$(1)/7_2_moved.nets \
	    ECO_BLOCKAGES=$(1)/7_2_blockages.txt ECO_ROUTING_LAYERS="$(4)" STAGE_REPORTS=$(1)/reports \
	    openroad -python -exit -threads $(ECO_ROUTE_THREADS) -log $(1)/logs/7_2_route_$$round.log \
	    flow/scripts/eco_route_held.py > $(1)/logs/7_2_route_$$round.out 2>&1 \
	    || { tail -n 25 $(1)/logs/7_2_route_$$round.out; exit 1; }; \
	  if STAGE_INPUT=$(1)/7_2_route.odb STAGE_OUTPUT=$(1)/7_final.odb.partial ECO_NETS=$(basename $(2)).nets \
	    ECO_EXTRA_NETS=$(1)/7_2_extra.nets ECO_MOVED_NETS=$(1)/7_2_moved.nets \
	    ECO_BLOCKAGES_OUT=$(1)/7_2_new_blockages.txt \
	    ECO_MARKERS_ALLOWED=$$(test $$round -eq $(ECO_ROUTE_ROUNDS) && echo $(ECO_MARKERS_ALLOWED) || echo 0) \
	    openroad -exit -no_init -threads $(BAND_THREADS) -log $(1)/logs/7_final_$$round.log \
	    flow/scripts/eco_final.tcl > /dev/null; then break; fi; \
	  tail -n 3 $(1)/logs/7_final_$$round.log; \
	  test $$round -lt $(ECO_ROUTE_ROUNDS); \
	  cat $(1)/7_2_new_blockages.txt >> $(1)/7_2_blockages.txt; echo >> $(1)/7_2_blockages.txt; \
	done
	@mv -f $@.partial $@
endef

$(BAND_ECO_DIR)/7_final.key: $(BAND_ECO_DIR)/7_1_edit.odb band-force
	$(call band_key,$(BAND_ECO_DIR)/7_1_edit.key flow/scripts/eco_route_held.py flow/scripts/eco_final.tcl \
	  $(BAND_ECO_BLOCKAGES),echo "$(ECO_ROUTE_ROUNDS) $(ECO_MARKERS_ALLOWED) $(ECO_ROUTE_THREADS)")

$(BAND_ECO_DIR)/7_final.odb: $(BAND_ECO_DIR)/7_1_edit.odb $(BAND_ECO_DIR)/7_final.key
	$(call eco_route_rounds,$(BAND_ECO_DIR),$<,$(BAND_ECO_LEFS),-signal M2-M6 -clock M4-M6)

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

# close-up of the partition ECO: the new cells (first highlight colour) and the nets routed again
# (second), over the cell outlines; the picture in doc/images is reduced from it
.PHONY: eco-images
eco-images: $(BAND_ECO_DIR)/reports/7_final_eco.png
	convert $< -resize 960x -colors 64 doc/images/ofdmrx_band_eco.png

$(BAND_ECO_DIR)/reports/7_final_eco.png: $(BAND_ECO_DIR)/7_final.odb flow/scripts/eco_image.tcl
	@mkdir -p $(@D)
	STAGE_INPUT=$< STAGE_IMAGE=$@ ECO_CELLS="u_cp_sync/eco_*" ECO_NETS=$(BAND_ECO_DIR)/7_1_edit.nets \
	  QT_QPA_PLATFORM=offscreen $(BAND_OPENROAD) -log $(BAND_ECO_DIR)/logs/7_final_image.log \
	  flow/scripts/eco_image.tcl > /dev/null || { tail -n 5 $(BAND_ECO_DIR)/logs/7_final_image.log; exit 1; }
