# Release 1.1 netlist edit of the routed partition: a gap flag in ACQUIRE becomes a loss
#
# In the 1.0 netlist the loss decode is NOR2(_187_, _192_), with _187_ = ~(available & gap & (ALIGN |
# SYMBOL)) and _192_ = the SYMBOL-position and second-half terms. Synthesis merged the same decode into
# two more places: _479_ computes ~loss & read_reset_n (acquisition count, acq_clear, stat_sync and the
# state register), and the drop_word flop's AOI211 (_618_) builds ~loss from the decode's subterms.
# Each of the three gets the new term acquire_gap = available & gap & ACQUIRE & ~second_half, the
# only case that 1.1 adds. The decode's subterms stay as they are, because the position, align and
# second-half logic and the FIFO's read pointer also read them and do not change.

source [file join [file dirname [info script]] eco_place.tcl]
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

proc cell_of {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { utl::error FLW 1101 "no instance $name in the 1.0 database" }
  return $inst
}

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { utl::error FLW 1102 "no net $name in the 1.0 database" }
  return $net
}

# net name with the database's escapes of bus brackets taken out
proc pin_net {inst_name pin} {
  set iterm [[cell_of $inst_name] findITerm $pin]
  return [string map {\\ ""} [[$iterm getNet] getName]]
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 1103 "no master $name" }
  return $master
}

# 1.0 structure the edit relies on
# A changed netlist (a rebuilt 1.0 that came out differently) stops the ECO here.
set expect {
  {u_cp_sync/_474_ NOR2x2_ASAP7_75t_SL {A u_cp_sync/_187_ B u_cp_sync/_192_ Y u_cp_sync/loss}}
  {u_cp_sync/_479_ OA21x2_ASAP7_75t_L {A1 u_cp_sync/_187_ A2 u_cp_sync/_192_ B read_reset_n Y u_cp_sync/_193_}}
  {u_cp_sync/_468_ NAND2x1_ASAP7_75t_L {A u_cp_sync/_184_ B u_cp_sync/_186_ Y u_cp_sync/_187_}}
  {u_cp_sync/_465_ AND3x1_ASAP7_75t_R {A fifo_word[64] B fifo_valid C u_cp_sync/_136_ Y u_cp_sync/_184_}}
  {u_cp_sync/_346_ BUFx3_ASAP7_75t_L {A u_cp_sync/_033_ Y u_cp_sync/_133_}}
  {u_cp_sync/_389_ BUFx6f_ASAP7_75t_L {A u_cp_sync/_087_ Y u_cp_sync/_145_}}
  {u_cp_sync/_618_ AOI211x1_ASAP7_75t_R {Y u_cp_sync/_127_}}
  {u_cp_sync/drop_word$_SDFF_PN0_ SDFHx1_ASAP7_75t_L {D u_cp_sync/_127_}}
  {u_cp_sync/second_half$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L {QN u_cp_sync/_033_}}
  {u_cp_sync/state[0]$_DFF_P_ SDFHx1_ASAP7_75t_L {QN u_cp_sync/_087_}}
  {u_cp_sync/stat_sync_loss$_SDFF_PN0_ SDFHx1_ASAP7_75t_L {QN u_cp_sync/_034_}}
}
foreach entry $expect {
  lassign $entry inst_name master pins
  set inst [cell_of $inst_name]
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 1104 "$inst_name is [[$inst getMaster] getName], not $master"
  }
  dict for {pin net} $pins {
    if {[pin_net $inst_name $pin] ne $net} {
      utl::error FLW 1105 "$inst_name/$pin is on [pin_net $inst_name $pin], not $net"
    }
  }
}

# new cells
set changed_nets {}
proc add_cell {name master pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master_of $master] $name]
  set xs {}
  set ys {}
  dict for {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    lappend ::changed_nets $net_name
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [$other getPlacementStatus] ne "NONE"} {
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  # start at the mean of the cells it connects to, legalized below
  set count [llength $xs]
  set x [expr {int([tcl::mathop::+ {*}$xs] / $count)}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / $count)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_driver {inst_name pin new_net_name} {
  set block [ord::get_db_block]
  set iterm [[cell_of $inst_name] findITerm $pin]
  set old_net [$iterm getNet]
  lappend ::changed_nets [$old_net getName]
  $iterm disconnect
  set net [odb::dbNet_create $block $new_net_name]
  $iterm connect $net
  lappend ::changed_nets $new_net_name
}

# ACQUIRE is state[0]; its flop has only QN, so the buffered QN (_145_) is inverted once. New nets and
# cells take different names, since a flat netlist cannot give a cell and a net one name.
add_cell u_cp_sync/eco_acquire INVx1_ASAP7_75t_L {A u_cp_sync/_145_ Y u_cp_sync/acquire}
add_cell u_cp_sync/eco_acquire_gap_n NAND3x1_ASAP7_75t_L \
  {A u_cp_sync/_184_ B u_cp_sync/_133_ C u_cp_sync/acquire Y u_cp_sync/acquire_gap_n}

# loss: NOR2(_187_, _192_) becomes OAI21(_187_, _192_, acquire_gap_n), in the SLVT flavor of the 1.0 cell
set old_loss [cell_of u_cp_sync/_474_]
set old_loss_box [$old_loss getBBox]
foreach pin {A B Y} {
  lappend changed_nets [pin_net u_cp_sync/_474_ $pin]
}
odb::dbInst_destroy $old_loss
add_cell u_cp_sync/eco_loss OAI21x1_ASAP7_75t_SL \
  {A1 u_cp_sync/_187_ A2 u_cp_sync/_192_ B u_cp_sync/acquire_gap_n Y u_cp_sync/loss}

# ~loss & read_reset_n, and drop_word's own decode, each gated after its 1.0 cell
move_driver u_cp_sync/_479_ Y u_cp_sync/not_loss_1_0
add_cell u_cp_sync/eco_not_loss AND2x2_ASAP7_75t_L \
  {A u_cp_sync/not_loss_1_0 B u_cp_sync/acquire_gap_n Y u_cp_sync/_193_}
move_driver u_cp_sync/_618_ Y u_cp_sync/drop_1_0
add_cell u_cp_sync/eco_drop AND2x2_ASAP7_75t_L \
  {A u_cp_sync/drop_1_0 B u_cp_sync/acquire_gap_n Y u_cp_sync/_127_}

# legalization
set new_cells {}
foreach name {eco_acquire eco_acquire_gap_n eco_loss eco_not_loss eco_drop} {
  lappend new_cells [cell_of u_cp_sync/$name]
}
set removed_fill [eco_make_room $new_cells 1500]
eco_legalize $new_cells
utl::info FLW 1108 "$removed_fill fillers taken out for [llength $new_cells] new cells"

eco_write $changed_nets
