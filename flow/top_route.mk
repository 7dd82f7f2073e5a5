# ofdmrx top level after placement: clock tree, routing, fill and GDS

TOP_SHIFT_SDC = constraints/ofdmrx_shift.sdc
TOP_OFFSETS = constraints/offsets.csv
TOP_BAND_GDS ?= $(BAND_DIR)/6_final.gds

# Settings of the stages after placement, as in the partition
TOP_ROUTE_ADJUSTMENT ?= 0.25
TOP_REPAIR_ENV = SETUP_MARGIN=10 HOLD_MARGIN=10 ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) CLOCK_OFFSETS=$(TOP_OFFSETS) \
  SETUP_REPAIR_CELLS="$(FLOW_SLVT_CELLS)"
TOP_TIMING_FILES = flow/scripts/load_timing.tcl flow/scripts/slack_band.tcl flow/scripts/clock_tree_top.tcl /opt/signoff/sdc.tcl
TOP_ROUTE_FILES = flow/scripts/routing_layers_top.tcl
TOP_ECO_FILES = $(TOP_TIMING_FILES) $(TOP_ROUTE_FILES) flow/scripts/eco_route.tcl
# shift stages, with the converter resets' hold allowance (load_timing.tcl)
TOP_SHIFT_ENV = STAGE_SDC=$(TOP_SHIFT_SDC) RESET_HOLD_ALLOWANCE=20

# One stage script with settings of its own
define top_route_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_STAGE_ENV) $(2) STAGE_INPUT=$< STAGE_OUTPUT=$@.partial \
	  $(TOP_OPENROAD) -log $(TOP_DIR)/logs/$(basename $(@F)).log $(1) > /dev/null \
	  || { tail -n 25 $(TOP_DIR)/logs/$(basename $(@F)).log; exit 1; }
	@mv -f $@.partial $@
endef

.PHONY: top-cts top-shift top-groute top-droute top-eco top-route top-gds top-report
top-cts: $(TOP_DIR)/6_1_cts.odb
top-shift: $(TOP_DIR)/6_2_shift.odb
top-groute: $(TOP_DIR)/6_3_groute.odb
top-droute: $(TOP_DIR)/6_4_droute.odb
top-eco: $(TOP_DIR)/6_9_eco_hold_shift.odb
top-route: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

# clock tree and repair, functional mode
# The tree stage builds the offset table's built rows (the joint phase CORDIC's input registers); the
# rows for the SRAM read paths were not needed (see the table's reasons). The clock summary leaves the
# sinks of built rows out.
$(TOP_DIR)/6_1_cts.key: $(TOP_DIR)/5_place.odb top-force
	$(call top_key,$(TOP_DIR)/5_place.key flow/scripts/cts_top.tcl $(TOP_TIMING_FILES) $(TOP_SDC) $(TOP_OFFSETS), \
	  echo "$(TOP_REPAIR_ENV)")

$(TOP_DIR)/6_1_cts.odb: $(TOP_DIR)/5_place.odb $(TOP_DIR)/6_1_cts.key
	$(call top_route_stage,flow/scripts/cts_top.tcl,$(TOP_REPAIR_ENV))

# hold repair in scan shift
$(TOP_DIR)/6_2_shift.key: $(TOP_DIR)/6_1_cts.odb top-force
	$(call top_key,$(TOP_DIR)/6_1_cts.key flow/scripts/shift_top.tcl $(TOP_TIMING_FILES) $(TOP_SHIFT_SDC), \
	  echo "$(TOP_REPAIR_ENV) $(TOP_SHIFT_ENV)")

$(TOP_DIR)/6_2_shift.odb: $(TOP_DIR)/6_1_cts.odb $(TOP_DIR)/6_2_shift.key
	$(call top_route_stage,flow/scripts/shift_top.tcl,$(TOP_REPAIR_ENV) $(TOP_SHIFT_ENV))

# global route
TOP_KEEPOUT_CLEARANCE ?=
TOP_GROUTE_ENV = $(TOP_REPAIR_ENV)$(if $(TOP_KEEPOUT_CLEARANCE), KEEPOUT_CLEARANCE=$(TOP_KEEPOUT_CLEARANCE))
$(TOP_DIR)/6_3_groute.key: $(TOP_DIR)/6_2_shift.odb top-force
	$(call top_key,$(TOP_DIR)/6_2_shift.key flow/scripts/global_route_top.tcl $(TOP_TIMING_FILES) \
	  $(TOP_ROUTE_FILES) $(TOP_SDC),echo "$(TOP_GROUTE_ENV)")

$(TOP_DIR)/6_3_groute.odb: $(TOP_DIR)/6_2_shift.odb $(TOP_DIR)/6_3_groute.key
	$(call top_route_stage,flow/scripts/global_route_top.tcl,$(TOP_GROUTE_ENV))

# detailed route
$(TOP_DIR)/6_4_droute.key: $(TOP_DIR)/6_3_groute.odb top-force
	$(call top_key,$(TOP_DIR)/6_3_groute.key flow/scripts/detail_route_top.tcl,true)

$(TOP_DIR)/6_4_droute.odb: $(TOP_DIR)/6_3_groute.odb $(TOP_DIR)/6_4_droute.key
	$(call top_route_stage,flow/scripts/detail_route_top.tcl)

# hold repair on the extracted routed database, one mode a stage; the second one routes
TOP_ECO_ENV = $(TOP_REPAIR_ENV) ECO_HOLD_MARGIN=10

$(TOP_DIR)/6_5_eco_func.key: $(TOP_DIR)/6_4_droute.odb top-force
	$(call top_key,$(TOP_DIR)/6_4_droute.key flow/scripts/eco_top.tcl $(TOP_ECO_FILES) $(TOP_SDC), \
	  echo "$(TOP_ECO_ENV)")

$(TOP_DIR)/6_5_eco_func.odb: $(TOP_DIR)/6_4_droute.odb $(TOP_DIR)/6_5_eco_func.key
	$(call top_route_stage,flow/scripts/eco_top.tcl,$(TOP_ECO_ENV) ECO_MODE=func ECO_ROUTE=0)

$(TOP_DIR)/6_6_eco_shift.key: $(TOP_DIR)/6_5_eco_func.odb top-force
	$(call top_key,$(TOP_DIR)/6_5_eco_func.key flow/scripts/eco_top.tcl $(TOP_ECO_FILES) $(TOP_SHIFT_SDC), \
	  echo "$(TOP_ECO_ENV) $(TOP_SHIFT_ENV)")

$(TOP_DIR)/6_6_eco_shift.odb: $(TOP_DIR)/6_5_eco_func.odb $(TOP_DIR)/6_6_eco_shift.key
	$(call top_route_stage,flow/scripts/eco_top.tcl,$(TOP_ECO_ENV) ECO_MODE=shift ECO_ROUTE=1 $(TOP_SHIFT_ENV))

# second repair round, routed incrementally: hold in func, then hold and slew in shift
# TOP_CLOCK_SLEW (ps at the slow corner) gives long clock leaves a buffer in the func run. Release 1.0
# was laid out without it and leaves it empty, as it does TOP_OFFSET_RETRIM, which lets the offset trim
# take delay out as well as add it.
TOP_CLOCK_SLEW ?=
TOP_OFFSET_RETRIM ?=
# TOP_PATCH_REROUTE gives the routed runs of the second and third rounds every signal net to route
# again.
TOP_PATCH_REROUTE ?=
TOP_PATCH_SHIFT_ENV = $(if $(TOP_PATCH_REROUTE),ECO_REROUTE_SIGNALS=1)
TOP_PATCH_ENV = $(TOP_REPAIR_ENV) ECO_HOLD_MARGIN=8 ECO_SLEW_MARGIN=25 ECO_SPEF=$(TOP_DIR)/6_6_eco_shift.spef \
  $(if $(TOP_CLOCK_SLEW),ECO_CLOCK_SLEW=$(TOP_CLOCK_SLEW)) $(if $(TOP_OFFSET_RETRIM),ECO_OFFSET_RETRIM=1)

$(TOP_DIR)/6_7_eco_patch_func.key: $(TOP_DIR)/6_6_eco_shift.odb top-force
	$(call top_key,$(TOP_DIR)/6_6_eco_shift.key flow/scripts/eco_patch_top.tcl $(TOP_ECO_FILES) $(TOP_SDC), \
	  echo "$(TOP_PATCH_ENV)")

$(TOP_DIR)/6_7_eco_patch_func.odb: $(TOP_DIR)/6_6_eco_shift.odb $(TOP_DIR)/6_7_eco_patch_func.key
	$(call top_route_stage,flow/scripts/eco_patch_top.tcl,$(TOP_PATCH_ENV) ECO_MODE=func ECO_ROUTE=0)

$(TOP_DIR)/6_8_eco_patch_shift.key: $(TOP_DIR)/6_7_eco_patch_func.odb top-force
	$(call top_key,$(TOP_DIR)/6_7_eco_patch_func.key flow/scripts/eco_patch_top.tcl $(TOP_ECO_FILES) \
	  $(TOP_SHIFT_SDC),echo "$(TOP_PATCH_ENV) $(TOP_SHIFT_ENV) $(TOP_PATCH_SHIFT_ENV)")

$(TOP_DIR)/6_8_eco_patch_shift.odb: $(TOP_DIR)/6_7_eco_patch_func.odb $(TOP_DIR)/6_8_eco_patch_shift.key
	$(call top_route_stage,flow/scripts/eco_patch_top.tcl,$(TOP_PATCH_ENV) ECO_MODE=shift ECO_ROUTE=1 \
	  $(TOP_SHIFT_ENV) ECO_NETS=$(TOP_DIR)/6_7_eco_patch_func.nets $(TOP_PATCH_SHIFT_ENV))

# third round: hold in shift again, routed incrementally
# top-12's second round left shift hold at -9.6 ps at FF after its incremental route (ring node
# registers into the register file, whose trees differ by 187 ps in shift), against +3.9 ps before it,
# so the same script runs once more on its result with a wider hold margin. No func run precedes it,
# so its list of nets to mark is empty.
TOP_HOLD_ENV = $(TOP_REPAIR_ENV) ECO_HOLD_MARGIN=15 ECO_SLEW_MARGIN=25 ECO_SPEF=$(TOP_DIR)/6_8_eco_patch_shift.spef
# TOP_FINAL_RESET_ALLOWANCE replaces the converter resets' hold allowance of TOP_SHIFT_ENV in this round
# only. Release 1.0 leaves it empty.
TOP_FINAL_RESET_ALLOWANCE ?=
TOP_FINAL_SHIFT_ENV = $(strip $(TOP_SHIFT_ENV) $(if $(TOP_FINAL_RESET_ALLOWANCE),RESET_HOLD_ALLOWANCE=$(TOP_FINAL_RESET_ALLOWANCE)))

$(TOP_DIR)/6_9_eco_hold_shift.key: $(TOP_DIR)/6_8_eco_patch_shift.odb top-force
	$(call top_key,$(TOP_DIR)/6_8_eco_patch_shift.key flow/scripts/eco_patch_top.tcl $(TOP_ECO_FILES) \
	  $(TOP_SHIFT_SDC),echo "$(TOP_HOLD_ENV) $(TOP_FINAL_SHIFT_ENV) $(TOP_PATCH_SHIFT_ENV)")

$(TOP_DIR)/6_9_eco_hold_shift.odb: $(TOP_DIR)/6_8_eco_patch_shift.odb $(TOP_DIR)/6_9_eco_hold_shift.key
	@: > $(TOP_DIR)/6_9_eco_hold_shift.nets
	$(call top_route_stage,flow/scripts/eco_patch_top.tcl,$(TOP_HOLD_ENV) ECO_MODE=shift ECO_ROUTE=1 \
	  $(TOP_FINAL_SHIFT_ENV) ECO_NETS=$(TOP_DIR)/6_9_eco_hold_shift.nets $(TOP_PATCH_SHIFT_ENV))

# fourth round, with TOP_SETUP_ROUND set: setup and hold in func, then hold and slew in shift, routed
# The shift rounds put their hold buffers on paths whose func setup they cannot see. Release 1.0 was
# laid out without this round and leaves the setting empty.
TOP_SETUP_ROUND ?=
TOP_REPAIRED = $(if $(TOP_SETUP_ROUND),6_12_setup_swap,6_9_eco_hold_shift)
TOP_LAST_ECO = $(if $(TOP_SLEW_ROUND),6_13_slew,$(TOP_REPAIRED))
TOP_SETUP_ENV = $(TOP_REPAIR_ENV) ECO_HOLD_MARGIN=10
TOP_SETUP_SHIFT_ENV = $(TOP_REPAIR_ENV) ECO_HOLD_MARGIN=15

$(TOP_DIR)/6_10_eco_setup_func.key: $(TOP_DIR)/6_9_eco_hold_shift.odb top-force
	$(call top_key,$(TOP_DIR)/6_9_eco_hold_shift.key flow/scripts/eco_top.tcl $(TOP_ECO_FILES) $(TOP_SDC), \
	  echo "$(TOP_SETUP_ENV)")

$(TOP_DIR)/6_10_eco_setup_func.odb: $(TOP_DIR)/6_9_eco_hold_shift.odb $(TOP_DIR)/6_10_eco_setup_func.key
	$(call top_route_stage,flow/scripts/eco_top.tcl,$(TOP_SETUP_ENV) ECO_MODE=func ECO_ROUTE=0)

$(TOP_DIR)/6_11_eco_setup_shift.key: $(TOP_DIR)/6_10_eco_setup_func.odb top-force
	$(call top_key,$(TOP_DIR)/6_10_eco_setup_func.key flow/scripts/eco_top.tcl $(TOP_ECO_FILES) \
	  $(TOP_SHIFT_SDC),echo "$(TOP_SETUP_SHIFT_ENV) $(TOP_FINAL_SHIFT_ENV)")

$(TOP_DIR)/6_11_eco_setup_shift.odb: $(TOP_DIR)/6_10_eco_setup_func.odb $(TOP_DIR)/6_11_eco_setup_shift.key
	$(call top_route_stage,flow/scripts/eco_top.tcl,$(TOP_SETUP_SHIFT_ENV) ECO_MODE=shift ECO_ROUTE=1 \
	  $(TOP_FINAL_SHIFT_ENV))

# The shift run's hold buffers can still cost func setup a few ps, which SLVT flavours of the cells on
# those paths win back without moving a wire (setup_swap_top.tcl). The margin covers the gap between
# the flow's extraction and sign-off's: top-28 swapped every path within 5 ps, and sign-off still read
# -12.6 ps on the port path of adc2_step_bwd, whose long wire over band 0 is driven by an LVT BUFx2.
TOP_SWAP_ENV = SWAP_MARGIN=20 SWAP_SPEF=$(TOP_DIR)/6_11_eco_setup_shift.spef
$(TOP_DIR)/6_12_setup_swap.key: $(TOP_DIR)/6_11_eco_setup_shift.odb top-force
	$(call top_key,$(TOP_DIR)/6_11_eco_setup_shift.key flow/scripts/setup_swap_top.tcl $(TOP_TIMING_FILES) \
	  $(TOP_SDC),echo "$(TOP_SWAP_ENV)")

$(TOP_DIR)/6_12_setup_swap.odb: $(TOP_DIR)/6_11_eco_setup_shift.odb $(TOP_DIR)/6_12_setup_swap.key
	$(call top_route_stage,flow/scripts/setup_swap_top.tcl,$(TOP_SWAP_ENV))

# last slew round, with TOP_SLEW_ROUND set: wider drivers for nets with a load pin over SLEW_TARGET (ps
# at SS), legalized among locked cells and routed incrementally. The 30 ps under the limit allow for the
# new wires of the resized cells. When the incremental route stops with DRT-1231, which ends the session, the
# stage runs once more and routes every signal net again from the kept guides. Release 1.0 leaves the
# setting empty.
TOP_SLEW_ROUND ?=
TOP_ROUTED_SPEF = $(TOP_DIR)/$(if $(TOP_SETUP_ROUND),6_11_eco_setup_shift,6_9_eco_hold_shift).spef
TOP_SLEW_ENV = $(TOP_REPAIR_ENV) SLEW_TARGET=290 SLEW_SPEF=$(TOP_ROUTED_SPEF)
TOP_SLEW_LOG = $(TOP_DIR)/logs/6_13_slew.log

$(TOP_DIR)/6_13_slew.key: $(TOP_DIR)/$(TOP_REPAIRED).odb top-force
	$(call top_key,$(TOP_DIR)/$(TOP_REPAIRED).key flow/scripts/slew_top.tcl $(TOP_ECO_FILES) $(TOP_SDC), \
	  echo "$(TOP_SLEW_ENV)")

$(TOP_DIR)/6_13_slew.odb: $(TOP_DIR)/$(TOP_REPAIRED).odb $(TOP_DIR)/6_13_slew.key
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@rm -f $(TOP_DIR)/logs/6_13_slew_reroute.log
	$(TOP_STAGE_ENV) $(TOP_SLEW_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@.partial \
	  $(TOP_OPENROAD) -log $(TOP_SLEW_LOG) flow/scripts/slew_top.tcl > /dev/null \
	  || { grep -q DRT-1231 $(TOP_SLEW_LOG) && $(TOP_STAGE_ENV) $(TOP_SLEW_ENV) SLEW_REROUTE_SIGNALS=1 \
	    STAGE_INPUT=$< STAGE_OUTPUT=$@.partial $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_13_slew_reroute.log \
	    flow/scripts/slew_top.tcl > /dev/null; } \
	  || { tail -n 25 $(TOP_SLEW_LOG) $(TOP_DIR)/logs/6_13_slew_reroute.log 2>/dev/null; exit 1; }
	@mv -f $@.partial $@

# fill and final views; the final names are the ones that sign-off reads
$(TOP_DIR)/6_final.key: $(TOP_DIR)/$(TOP_LAST_ECO).odb top-force
	$(call top_key,$(TOP_DIR)/$(TOP_LAST_ECO).key flow/scripts/fill_top.tcl,true)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/$(TOP_LAST_ECO).odb $(TOP_DIR)/6_final.key
	$(call top_route_stage,flow/scripts/fill_top.tcl)

# layout picture of the final database
$(TOP_DIR)/reports/6_final.png: $(TOP_DIR)/6_final.odb
	STAGE_INPUT=$< STAGE_IMAGE=$@ STAGE_IMAGE_GROUPS="$(TOP_IMAGE_GROUPS)" \
	  QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_final_image.log \
	  flow/scripts/layout_image.tcl > /dev/null

# GDS
# Streamed by the ORFS recipe from the ORFS results folder, where its layer setup finds the LEFs. The
# partition's GDS is merged in, and the buffer SRAM, which the kit ships without layout, stays an empty cell.
# ADDITIONAL_LEFS given here replaces the platform's list, so the cell LEFs of the other two Vt flavors are
# named again (without them every RVT and SLVT cell streamed as an empty dummy).
TOP_GDS_LEFS = $(TOP_SRAM_LEF) $(abspath $(TOP_BAND_LEF)) \
  $(foreach vt,R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# TOP_GDS_MERGE=1 (release 1.2) streams the partition as an empty cell and copies its GDS in afterwards,
# so that every cell has one definition and no unmapped layer is left (see the integration notes, GDS
# merge). Release 1.0 keeps the stream that it was released with.
TOP_GDS_MERGE ?= 0
ifeq ($(TOP_GDS_MERGE),1)
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TOP_BAND_GDS) $(TOP_BAND_LEF) flow/scripts/stream_merge.py
	cp $(TOP_DIR)/6_final.def $(TOP_ORFS_RESULTS)/6_final.def
	$(TOP_ORFS_MAKE) ADDITIONAL_LEFS="$(TOP_GDS_LEFS)" GDS_ALLOW_EMPTY='fakeregfile_.*|ofdmrx_band' \
	  do-gds > $(TOP_DIR)/logs/6_gds.log 2>&1 || { tail -n 25 $(TOP_DIR)/logs/6_gds.log; exit 1; }
	$(REPORT_PYTHON) flow/scripts/stream_merge.py $(TOP_ORFS_RESULTS)/6_final.gds $(TOP_BAND_GDS) \
	  $(TOP_DIR)/6_final.partial.gds --layers $(TOP_PLATFORM)/KLayout/asap7.lyp
	@mv -f $(TOP_DIR)/6_final.partial.gds $@
else
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TOP_BAND_GDS) $(TOP_BAND_LEF)
	cp $(TOP_DIR)/6_final.def $(TOP_ORFS_RESULTS)/6_final.def
	$(TOP_ORFS_MAKE) ADDITIONAL_LEFS="$(TOP_GDS_LEFS)" \
	  ADDITIONAL_GDS=$(abspath $(TOP_BAND_GDS)) GDS_ALLOW_EMPTY='fakeregfile_.*' \
	  do-gds > $(TOP_DIR)/logs/6_gds.log 2>&1 || { tail -n 25 $(TOP_DIR)/logs/6_gds.log; exit 1; }
	cp $(TOP_ORFS_RESULTS)/6_final.gds $@
endif

# timing on extracted parasitics, both modes
top-report: $(TOP_DIR)/6_final.odb
	$(TOP_STAGE_ENV) STAGE_INPUT=$< REPORT_MODE=func CLOCK_OFFSETS=$(TOP_OFFSETS) \
	  $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_report_func.log flow/scripts/report_top.tcl > /dev/null
	$(TOP_STAGE_ENV) STAGE_INPUT=$< REPORT_MODE=shift STAGE_SDC=$(TOP_SHIFT_SDC) \
	  $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_report_shift.log flow/scripts/report_top.tcl > /dev/null
	cat $(TOP_DIR)/reports/final_func_summary.txt $(TOP_DIR)/reports/final_shift_summary.txt
