# Timing view of the band partition, one corner and one mode a session

set platform $::env(PLATFORM_DIR)
set corner $::env(ABSTRACT_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]

# libraries of this corner only
# The release dates are the platform's own, so the view times with the cells that every stage used.
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release
  }
}
read_db $::env(BAND_ODB)

# The block's own constraints, without set_driving_cell: write_timing_model would count the clock port's
# driver into every arc, and the top drives those pins with its own tree.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $::env(BAND_SDC)
rename set_driving_cell ""
rename set_driving_cell_unused set_driving_cell

# parasitics
# The routed partition is timed on its extracted wires and its built tree. The extraction reaches the
# timer only through a SPEF, so it is written beside the view and read back.
if {$::env(BAND_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
  if {$::env(ABSTRACT_EXTRACT)} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(ABSTRACT_SPEF)
  }
  read_spef $::env(ABSTRACT_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# The view holds the block's boundary paths only, so source latency stays with the top.
set_clock_latency -source 0 [all_clocks]

file mkdir [file dirname $::env(ABSTRACT_LIB)]
write_timing_model -library_name ofdmrx_band_$corner -cell_name ofdmrx_band $::env(ABSTRACT_LIB)

# Before the partition has its clock tree, the model's clock tree paths are the delay of one unbuffered
# net into thousands of clock pins (7 to 16 ns for core_clk), which the top would subtract from every
# setup check at the partition's pins. Such a view gets zero insertion, as ideal clocks have, and the
# partition's tree enters the views once it is built.
if {!$::env(BAND_CLOCK_TREE)} {
  set view [open $::env(ABSTRACT_LIB)]
  set text [read $view]
  close $view
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*"}
  set arcs [regsub -all $pattern $text {\10.0\20.0"} text]
  if {$arcs == 0} {
    error "no clock tree path arcs found in $::env(ABSTRACT_LIB)"
  }
  set view [open $::env(ABSTRACT_LIB) w]
  puts -nonewline $view $text
  close $view
  puts "clock tree paths set to zero: $arcs arcs"
}
