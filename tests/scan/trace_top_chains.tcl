# Scan chains of the top database, through the partition instances, and its netlist

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set partition $::env(SCAN_PARTITION)

# partition chains, as traced in the partition's own database
set partition_chains [dict create]
set file [open $::env(SCAN_PARTITION_CHAINS)]
while {[gets $file line] >= 0} {
  lassign $line index flops inversions state
  dict set partition_chains $index [list $flops $inversions $state]
}
close $file

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return [list none ""]
}

# Each chain is walked backwards from its scan output, as in the partition. A partition instance
# counts with the flops and inversions of its chain from scan_in[j] to scan_out[j], and the walk goes
# on from its scan_in[j] pin. Every cell and partition chain may lie on one top chain only.
set visited [dict create]
proc trace {index} {
  global block partition partition_chains visited
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  set inversions 0
  set route {}
  while {1} {
    if {$net eq "NULL"} { return [list $flops $inversions $route "open net after $flops flops"] }
    lassign [driver $net] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_in\[$index\]"} { return [list $flops $inversions $route "reaches port $object"] }
      return [list $flops $inversions $route ""]
    }
    if {$kind eq "none"} { return [list $flops $inversions $route "undriven net [$net getName]"] }

    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    set pin [[$object getMTerm] getName]
    set key [expr {$master eq $partition ? "[$inst getName]/$pin" : [$inst getName]}]
    if {[dict exists $visited $key]} {
      return [list $flops $inversions $route "meets chain [dict get $visited $key] at $key"]
    }
    dict set visited $key $index

    if {$master eq $partition} {
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> part_chain]} {
        return [list $flops $inversions $route "driven by $key"]
      }
      if {![dict exists $partition_chains $part_chain]} {
        return [list $flops $inversions $route "no traced chain $part_chain in $partition"]
      }
      lassign [dict get $partition_chains $part_chain] part_flops part_inversions state
      if {$state ne "ok"} {
        return [list $flops $inversions $route "chain $part_chain of $partition is broken"]
      }
      incr flops $part_flops
      incr inversions $part_inversions
      set route [linsert $route 0 "[$inst getName] chain $part_chain"]
      set net [[$inst findITerm "scan_in\[$part_chain\]"] getNet]
      continue
    }

    switch -glob -- $master {
      SDFH* {
        incr flops
        incr inversions
        set net [[$inst findITerm SI] getNet]
      }
      INV* - CKINV* {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      BUF* - HB* {
        set net [[$inst findITerm A] getNet]
      }
      DLL* - DHL* {
        set net [[$inst findITerm D] getNet]
      }
      default {
        return [list $flops $inversions $route "driven by [$inst getName] ($master)"]
      }
    }
  }
}

# Scan flops of the top's own cells and of every partition instance
set scan_flops 0
set partition_flops $::env(SCAN_PARTITION_FLOPS)
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {$master eq $partition} { incr scan_flops $partition_flops }
}

# one line a chain: index, flops, inversions, fault
set report [open $::env(SCAN_CHAIN_FILE) w]
set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [trace $index] flops inversions route fault
  set through [expr {[llength $route] ? ", through [join $route {, }]" : ""}]
  if {$fault ne ""} {
    puts "scan: chain $index broken, $fault"
    puts $report "$index 0 0 broken"
  } else {
    puts "scan: chain $index has $flops flops and $inversions inversions$through"
    puts $report "$index $flops $inversions ok"
    incr chained $flops
  }
}
close $report
puts "scan: $chained of $scan_flops scan flops on traced chains"

write_verilog $::env(SCAN_NETLIST)
