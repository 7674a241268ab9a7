# Scan chains by location, after global placement
# RXE_SCAN_CHAINS pairs each clock port with the scan_in bits of its chains, such as {core_clk {0 1 2 3}}.
# Each domain's flops are cut into vertical stripes, one a chain, west to east in the listed order.
# SDFH has QN only, so every stage inverts the shifted data.

set block [ord::get_db_block]
set spec $::env(RXE_SCAN_CHAINS)
set first_stages [expr {[info exists ::env(RXE_SYNC_FIRST)] ? $::env(RXE_SYNC_FIRST) : {}}]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

# The RTL ties scan_out low; the chain's last stage takes the port over, through a buffer of
# its own so that the port never meets the chain's logic directly
proc drive_scan_out {block bit net} {
  set out [$block findBTerm "scan_out\[$bit\]"]
  set tie [$out getNet]
  if {$tie ne "NULL"} { $out disconnect }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$bit"]
  set port_net [odb::dbNet_create $block "scan_out_port_$bit"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $out connect $port_net
  set pin [$out getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  if {$tie eq "NULL" || $tie eq $net} return

  # Synthesis may have taken the port's tie as the constant of other logic too, which keeps it
  # under a name of its own, so that netlist and SPEF agree on it
  foreach iterm [$tie getITerms] {
    if {[$iterm isInputSignal]} {
      $tie rename "scan_out_tie_$bit"
      return
    }
  }

  # The tie, or the port buffer that placement put behind a partition's scan_out, now drives
  # nothing and goes with its net
  foreach iterm [$tie getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  if {![llength [$tie getITerms]] && ![llength [$tie getBTerms]]} {
    odb::dbNet_destroy $tie
  } else {
    $tie rename "scan_out_old_$bit"
  }
}

# Flops of a placement group follow each other, where the walk first meets the group. The match
# port's registers share their rows with the spine's flops, and the walk by rows would otherwise
# take the chain across the channel to them and back at every row.
proc gather_groups {chain} {
  set members {}
  foreach inst $chain {
    set group [$inst getGroup]
    if {$group ne "NULL"} { dict lappend members $group $inst }
  }
  set result {}
  foreach inst $chain {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
      lappend result $inst
    } elseif {[dict exists $members $group]} {
      lappend result {*}[dict get $members $group]
      dict unset members $group
    }
  }
  return $result
}

# Flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

# Chains turn back towards the scan pins' edge
set die [$block getDieArea]
set scan_pin [[$block findBTerm "scan_in\[[lindex $spec 1 0]\]"] getBBox]
set pins_south [expr {[$scan_pin yMin] - [$die yMin] < [$die yMax] - [$scan_pin yMax]}]

foreach clock [dict keys $domains] {
  if {![dict exists $spec $clock]} { error "[llength [dict get $domains $clock]] scan flops on '$clock' belong to no chain" }
}

# Flops that each chain passes inside the placed partitions, from the lengths that the partition's
# own stitch wrote
set inside {}
if {[info exists ::env(RXE_PARTITION_ORDER)]} {
  set file [open $::env(RXE_PARTITION_LENGTHS)]
  set lengths [dict create {*}[read $file]]
  close $file
  foreach bit $::env(RXE_PARTITION_CHAINS) {
    if {![dict exists $lengths $bit]} { error "$::env(RXE_PARTITION_LENGTHS) gives no length for chain $bit" }
    dict set inside $bit [expr {[llength $::env(RXE_PARTITION_ORDER)] * [dict get $lengths $bit]}]
  }
}

proc partition_flops {inside bit} {
  return [expr {[dict exists $inside $bit] ? [dict get $inside $bit] : 0}]
}

# Partition chains in series: scan_in[k], then chain k of each partition in turn. The chain goes on
# through the top's own flops of its stripe, if it has any, to scan_out[k].
set chain_starts {}
if {[info exists ::env(RXE_PARTITION_ORDER)]} {
  foreach bit $::env(RXE_PARTITION_CHAINS) {
    set previous [net_of_port $block "scan_in\[$bit\]"]
    foreach name $::env(RXE_PARTITION_ORDER) {
      set inst [$block findInst $name]
      set in [$inst findITerm "scan_in\[$bit\]"]
      if {[$in getNet] ne "NULL"} { $in disconnect }
      $in connect $previous
      set out [$inst findITerm "scan_out\[$bit\]"]
      set previous [$out getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block ${name}_scan_out_$bit]
        $out connect $previous
      }
    }
    # The RTL joins the last partition to the port; the port is driven again below
    set port [$block findBTerm "scan_out\[$bit\]"]
    if {[$port getNet] eq $previous} {
      $port disconnect
      $previous rename "[lindex $::env(RXE_PARTITION_ORDER) end]_scan_out_$bit"
    }
    dict set chain_starts $bit $previous
    puts "Scan chain $bit through [join $::env(RXE_PARTITION_ORDER) {, }]"
  }
}

set written {}
foreach {clock bits} $spec {
  if {![dict exists $domains $clock]} { error "no scan flop on $clock" }
  set flops [lsort -integer -index 0 [dict get $domains $clock]]
  set total [llength $flops]

  # Shares that bring every chain of the domain to one length, partitions included, and the last
  # open chain takes what is left. A chain whose partitions alone reach that length takes no flop.
  set open $bits
  while 1 {
    set sum $total
    foreach bit $open { incr sum [partition_flops $inside $bit] }
    set target [expr {($sum + [llength $open] - 1) / [llength $open]}]
    set short {}
    foreach bit $open {
      if {[partition_flops $inside $bit] < $target} { lappend short $bit }
    }
    if {![llength $short] || [llength $short] == [llength $open]} break
    set open $short
  }
  set left $total
  set shares {}
  foreach bit $bits {
    set share 0
    if {$bit in $open} {
      set share [expr {min($target - [partition_flops $inside $bit], $left)}]
    }
    incr left -$share
    lappend shares $share
  }

  set start 0
  foreach bit $bits share $shares {
    # Each stripe is walked down its west half and up its east half, so a chain starts and
    # ends at the edge with the pins
    set stripe [lrange $flops $start [expr {$start + $share - 1}]]
    incr start $share
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $stripe $half end]]
    if {$pins_south} {
      set down [lreverse $down]
      set up [lreverse $up]
    }
    set chain [gather_groups [lmap flop [concat $down $up] { lindex $flop 2 }]]
    if {![llength $chain] && ![dict exists $inside $bit]} { error "scan chain $bit on $clock gets no flop" }

    # A synchronizer's first stage may not end a chain
    set last [lindex $chain end]
    foreach pattern $first_stages {
      if {[llength $chain] > 1 && [string match $pattern [$last getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
        break
      }
    }

    if {[dict exists $chain_starts $bit]} {
      set previous [dict get $chain_starts $bit]
    } else {
      set previous [net_of_port $block "scan_in\[$bit\]"]
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $previous
      }
    }
    lappend written $bit [llength $chain]

    drive_scan_out $block $bit $previous
    if {[dict exists $inside $bit]} {
      puts "Scan chain $bit on $clock: [dict get $inside $bit] flops in the partitions, then [llength $chain] here"
    } else {
      puts "Scan chain $bit on $clock: [llength $chain] flops"
    }
  }
}

# Partition chains that no stripe goes on from
set listed [concat {*}[dict values $spec]]
dict for {bit previous} $chain_starts {
  if {$bit ni $listed} { drive_scan_out $block $bit $previous }
}

# A net named after a port must carry that port, or the netlist writer renames it and the SPEF
# no longer matches the netlist
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    error "net [$net getName] has lost its port"
  }
}

# Lengths for a level that places this one
if {[info exists ::env(RXE_SCAN_LENGTHS)]} {
  set file [open $::env(RXE_SCAN_LENGTHS) w]
  foreach {bit length} $written { puts $file "$bit $length" }
  close $file
}
