# Release 1.1 netlist edit of the routed partition: a gap flag in ACQUIRE becomes a loss
#
# In the 1.0 netlist the loss decode is NOR2(_187_, _192_). The new term is the one that 1.1 adds,
# acquire_gap = take & gap & ACQUIRE, where take & ACQUIRE = available & ACQUIRE & (~second_half | ALIGN |
# in_prefix) on the one-hot state register. It joins the loss net through an OAI21 in place of the NOR2,
# so the correlator's clear, replay and stat_sync_loss follow it through the 1.0 buffer tree. Synthesis
# merged the decode into the next state of every sequencer and status register, so each of those gets
# its loss value at its D pin while the new term holds (set, clear or hold), and the FIFO pop is held off
# on the first word of a pair. Equivalence is judged register by register over every state of the
# one-hot register, not only the four legal ones, so the term is the full RTL expression rather than
# the shorter one that the legal states would allow.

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
  {u_cp_sync/_468_ NAND2x1_ASAP7_75t_L {A u_cp_sync/_184_ B u_cp_sync/_186_ Y u_cp_sync/_187_}}
  {u_cp_sync/_465_ AND3x1_ASAP7_75t_R {A fifo_word[64] B fifo_valid C u_cp_sync/_136_ Y u_cp_sync/_184_}}
  {u_cp_sync/_479_ OA21x2_ASAP7_75t_L {A1 u_cp_sync/_187_ A2 u_cp_sync/_192_ B read_reset_n Y u_cp_sync/_193_}}
  {u_cp_sync/_346_ BUFx3_ASAP7_75t_L {A u_cp_sync/_033_ Y u_cp_sync/_133_}}
  {u_cp_sync/_389_ BUFx6f_ASAP7_75t_L {A u_cp_sync/_087_ Y u_cp_sync/_145_}}
  {u_cp_sync/_585_ NAND2x1_ASAP7_75t_R {A u_cp_sync/_133_ Y fifo_pop}}
  {u_cp_sync/second_half$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L {QN u_cp_sync/_033_}}
  {u_cp_sync/stat_sync_loss$_SDFF_PN0_ SDFHx1_ASAP7_75t_L {QN u_cp_sync/_034_}}
  {u_cp_sync/state[0]$_DFF_P_ SDFHx1_ASAP7_75t_L {QN u_cp_sync/_087_}}
  {u_cp_sync/state[1]$_DFF_P_ SDFHx1_ASAP7_75t_L {QN u_cp_sync/_086_}}
  {u_cp_sync/state[3]$_DFF_P_ SDFHx1_ASAP7_75t_L {QN u_cp_sync/_098_}}
  {u_cp_sync/position[2]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L {QN u_cp_sync/_055_}}
  {u_cp_sync/position[3]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L {QN u_cp_sync/_035_}}
  {u_cp_sync/position[4]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L {QN u_cp_sync/_036_}}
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

# acquire term
# The one-hot flops have only QN, so ACQUIRE, ALIGN and SYMBOL are each inverted once; position < 4 is
# the three upper QN bits. New nets and cells take different names, since a flat netlist cannot give a
# cell and a net one name.
add_cell u_cp_sync/eco_acquire INVx1_ASAP7_75t_L {A u_cp_sync/_145_ Y u_cp_sync/acquire}
add_cell u_cp_sync/eco_align INVx1_ASAP7_75t_L {A u_cp_sync/_086_ Y u_cp_sync/align}
add_cell u_cp_sync/eco_symbol INVx1_ASAP7_75t_L {A u_cp_sync/_098_ Y u_cp_sync/symbol}
add_cell u_cp_sync/eco_in_prefix AND4x1_ASAP7_75t_L \
  {A u_cp_sync/symbol B u_cp_sync/_055_ C u_cp_sync/_035_ D u_cp_sync/_036_ Y u_cp_sync/in_prefix}
add_cell u_cp_sync/eco_acquire_take OR3x1_ASAP7_75t_L \
  {A u_cp_sync/_133_ B u_cp_sync/align C u_cp_sync/in_prefix Y u_cp_sync/acquire_take}
add_cell u_cp_sync/eco_acquire_gap_n NAND3x1_ASAP7_75t_L \
  {A u_cp_sync/_184_ B u_cp_sync/acquire C u_cp_sync/acquire_take Y u_cp_sync/acquire_gap_n}

# loss: NOR2(_187_, _192_) becomes OAI21(_187_, _192_, acquire_gap_n), in the SLVT flavor of the 1.0 cell
foreach pin {A B Y} {
  lappend changed_nets [pin_net u_cp_sync/_474_ $pin]
}
odb::dbInst_destroy [cell_of u_cp_sync/_474_]
add_cell u_cp_sync/eco_loss OAI21x1_ASAP7_75t_SL \
  {A1 u_cp_sync/_187_ A2 u_cp_sync/_192_ B u_cp_sync/acquire_gap_n Y u_cp_sync/loss}

# registers
# The term selects each register's value under a loss: set, clear, or hold through its own QN. It is
# taken with _193_ (no 1.0 loss, out of reset), since under a 1.0 loss the register has that value
# already and in reset it must keep its reset value.
add_cell u_cp_sync/eco_acquire_run AND4x2_ASAP7_75t_L \
  {A u_cp_sync/_184_ B u_cp_sync/acquire C u_cp_sync/acquire_take D u_cp_sync/_193_ Y u_cp_sync/acquire_run}
add_cell u_cp_sync/eco_acquire_run_n INVx2_ASAP7_75t_L {A u_cp_sync/acquire_run Y u_cp_sync/acquire_run_n}

proc gate_d {flop kind} {
  set block [ord::get_db_block]
  set inst [cell_of u_cp_sync/$flop]
  set tag [string map {[ _ ] ""} [lindex [split $flop $] 0]]
  set d_pin [$inst findITerm D]
  set old_net [[$d_pin getNet] getName]
  lappend ::changed_nets $old_net
  $d_pin disconnect
  set new_net u_cp_sync/eco_d_$tag
  $d_pin connect [odb::dbNet_create $block $new_net]
  switch $kind {
    set {
      add_cell u_cp_sync/eco_set_$tag OR2x2_ASAP7_75t_L [list A $old_net B u_cp_sync/acquire_run Y $new_net]
    }
    clear {
      add_cell u_cp_sync/eco_clear_$tag AND2x2_ASAP7_75t_L [list A $old_net B u_cp_sync/acquire_run_n Y $new_net]
    }
    hold {
      set q u_cp_sync/eco_q_$tag
      add_cell u_cp_sync/eco_q_inv_$tag INVx1_ASAP7_75t_L [list A [pin_net u_cp_sync/$flop QN] Y $q]
      add_cell u_cp_sync/eco_hold_$tag AO22x1_ASAP7_75t_L \
        [list A1 u_cp_sync/acquire_run A2 $q B1 u_cp_sync/acquire_run_n B2 $old_net Y $new_net]
    }
  }
}

set gated {
  acq_clear$_SDFF_PN1_ set  acq_count[0]$_SDFFE_PN0P_ set
  acq_count[1]$_SDFFE_PP0P_ clear  acq_count[2]$_SDFFE_PP0P_ clear  acq_count[3]$_SDFFE_PP0P_ clear
  acq_count[4]$_SDFFE_PP0P_ clear  acq_count[5]$_SDFFE_PP0P_ clear  acq_count[6]$_SDFFE_PP0P_ clear
  acq_count[7]$_SDFFE_PP0P_ clear
  align_left[0]$_SDFFE_PN0P_ hold  align_left[1]$_SDFFE_PN0P_ hold  align_left[2]$_SDFFE_PN0P_ hold
  align_left[3]$_SDFFE_PN0P_ hold  align_left[4]$_SDFFE_PN0P_ hold
  drop_word$_SDFF_PN0_ clear  second_half$_SDFFE_PN0P_ set  stat_sync$_SDFFE_PP0P_ clear
  stat_sync_loss$_SDFF_PN0_ set  state[0]$_DFF_P_ set  state[1]$_DFF_P_ clear  state[2]$_DFF_P_ clear
  state[3]$_DFF_P_ clear  word_taken$_SDFF_PN0_ clear
}
foreach {flop kind} $gated {
  gate_d $flop $kind
}

# FIFO pop, held off on the first word of a pair in ACQUIRE with a gap
add_cell u_cp_sync/eco_acquire_first_n NAND3x1_ASAP7_75t_L \
  {A u_cp_sync/_184_ B u_cp_sync/_133_ C u_cp_sync/acquire Y u_cp_sync/acquire_first_n}
move_driver u_cp_sync/_585_ Y u_cp_sync/pop_1_0
add_cell u_cp_sync/eco_pop AND2x2_ASAP7_75t_L {A u_cp_sync/pop_1_0 B u_cp_sync/acquire_first_n Y fifo_pop}

# legalization
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match u_cp_sync/eco_* [$inst getName]]} {
    lappend new_cells $inst
  }
}
set removed_fill [eco_make_room $new_cells 3000]
eco_legalize $new_cells
utl::info FLW 1108 "$removed_fill fillers taken out for [llength $new_cells] new cells"

# setup at SS
# The OAI21 drives the loss net more slowly than the NOR2x2 did, and the first partition ECO run read
# -11.6 ps of setup in func at SS from u_input_fifo/read_binary[1] through _465_, _468_ and the loss
# net to the correlator's word_total[7]. The AND3 _465_ on that path (83 ps there) is swapped from RVT
# to SLVT: the same footprint and pins, so no cell moves and no wire changes.
set swapped [cell_of u_cp_sync/_465_]
if {[[$swapped getMaster] getName] ne "AND3x1_ASAP7_75t_R"} {
  utl::error FLW 1111 "u_cp_sync/_465_ is [[$swapped getMaster] getName], not the 1.0 AND3x1_ASAP7_75t_R"
}
$swapped swapMaster [master_of AND3x1_ASAP7_75t_SL]
utl::info FLW 1112 "u_cp_sync/_465_ AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_SL"

eco_write $changed_nets
