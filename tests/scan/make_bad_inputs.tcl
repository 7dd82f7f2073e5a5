# Faulty copies of a stitched top database for the scan shift run

set good $::env(SCAN_DATABASE)
set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir

proc derive {name body} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::good
  set ::block [[$db getChip] getBlock]
  uplevel #0 $body
  set path [file join $::bad_dir $name.odb]
  odb::write_db $db $path
  odb::dbDatabase_destroy $db
  puts "derived $path"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# One flop of chain 0 left out: the flop after it takes its scan input from the flop before it. The
# trace then finds a chain one flop shorter that still shifts.
derive chain_flop_left_out {
  set net [[$block findBTerm "scan_out\[0\]"] getNet]
  set left_out ""
  while {$left_out eq ""} {
    set inst [driver_inst $net]
    if {$inst eq "NULL"} { error "chain 0 ends before two adjacent flops" }
    set master [[$inst getMaster] getName]
    set input [expr {[string match SDFH* $master] ? "SI" : "A"}]
    set net [[$inst findITerm $input] getNet]
    set previous [driver_inst $net]
    if {[string match SDFH* $master] && $previous ne "NULL" && [string match SDFH* [[$previous getMaster] getName]]} {
      set left_out $previous
      set next $inst
    }
  }
  set bypass [[$left_out findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $bypass
  puts "left out [$left_out getName], [$next getName] now follows [[driver_inst $bypass] getName]"
}

# The scan enable of u_band2 tied low, so that partition's flops capture instead of shifting. The
# trace does not look at scan enables, so only the simulation can see this.
derive partition_scan_enable_low {
  set pin [[$block findInst u_band2] findITerm scan_en]
  set tie [odb::dbInst_create $block [[$block getDataBase] findMaster TIELOx1_ASAP7_75t_L] scan_en_tie_low]
  set net [odb::dbNet_create $block scan_en_tied_low]
  [$tie findITerm L] connect $net
  $pin disconnect
  $pin connect $net
}
