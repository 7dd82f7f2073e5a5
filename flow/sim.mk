# Four-state reset check and scan shift simulation

BUILD ?= build

# Empty means the latest stage database of the partition, which is the final one once the flow routes.
BAND_SCAN_DATABASE ?=
BAND_SCAN_WORK ?= $(BUILD)/scan_shift

# The top runs on its final database, and its partition instances on the netlist of the database
# that the top's views were written from (BAND_VIEW_ODB).
TOP_SCAN_DATABASE ?= $(BUILD)/ofdmrx/6_final.odb
TOP_SCAN_WORK ?= $(BUILD)/scan_shift_top

.PHONY: xcheck scan-shift-band scan-shift-top scan-shift-bad-top

# top and partition RTL, and the partition's synthesized netlist
xcheck: band-synth
	XCHECK_WORK=$(BUILD)/xcheck scripts/xcheck.sh

# every chain of the partition, from the stage on which the flow stitches them
scan-shift-band: band-place
	SCAN_WORK=$(BAND_SCAN_WORK) scripts/scan_shift.sh ofdmrx_band $(BAND_SCAN_DATABASE)

# every chain of the top, the ones through the four partition instances included
scan-shift-top: $(TOP_SCAN_DATABASE) $(BAND_VIEW_ODB)
	SCAN_WORK=$(TOP_SCAN_WORK) scripts/scan_shift.sh ofdmrx $(TOP_SCAN_DATABASE) $(BAND_VIEW_ODB)

# faulty copies of the top database, each of which must fail the run that the good one passes
scan-shift-bad-top: scan-shift-top
	SCAN_BAD_WORK=$(BUILD)/scan_shift_bad tests/scan/bad_inputs.sh $(TOP_SCAN_DATABASE) $(BAND_VIEW_ODB)
