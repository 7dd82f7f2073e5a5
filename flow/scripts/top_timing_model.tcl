# Timing view of the routed top, one corner and one mode a session

set platform $::env(PLATFORM_DIR)
set corner $::env(MODEL_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]

# libraries of this corner only
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release
  }
}
foreach lib $::env(MODEL_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(MODEL_DB)

# The top's own constraints without set_driving_cell, which write_timing_model would count into every arc.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $::env(MODEL_SDC)
rename set_driving_cell ""
rename set_driving_cell_unused set_driving_cell

# routed tree and extracted wires
set_propagated_clock [all_clocks]
read_spef $::env(MODEL_SPEF)

# The view holds the top's boundary paths only, so source latency stays with the chip.
set_clock_latency -source 0 [all_clocks]

file mkdir [file dirname $::env(MODEL_LIB)]
write_timing_model -library_name ofdmrx_$corner -cell_name ofdmrx $::env(MODEL_LIB)
