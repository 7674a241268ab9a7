# After the tree: SRAM clocks on the register tree, port budgets on the built tree, timing repair

# Leaf nets of a tree: nets behind the source net's buffers and inverters that clock a register
proc rxe_leaf_nets {source} {
  set leaves {}
  set pending [list $source]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set clocks_register 1
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
    if {$clocks_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc rxe_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return {}
}

# SRAM clock pins hang beside the nearest leaf of the tree they came from
set block [ord::get_db_block]
set sram_count 0
foreach entry $::rxe_sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  set source [$block findNet $net_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach net [rxe_leaf_nets $source] {
    set location [rxe_driver_location $net]
    if {![llength $location] || ![lindex $location 0]} continue
    set distance [expr {abs([lindex $location 1] - $x) + abs([lindex $location 2] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $net_name's tree for $inst_name"
  }

  # A buffer of its own beside the leaf's keeps the SRAM's 25 fF clock pin off the leaf's slew. It
  # is as strong as a leaf driver of 64 flops and kept from resizing, since a small one left the
  # SRAM 40 ps behind the latest register in flat timing.
  set leaf_driver ""
  foreach other [$best getITerms] {
    if {[$other isOutputSignal]} { set leaf_driver [$other getInst] }
  }
  set parent [[$leaf_driver findITerm A] getNet]

  # Its stage into the SRAM pin takes about 75 ps at SS against a leaf's 40. Where RXE_SRAM_CLOCK_UP
  # is set, the buffer takes its clock one buffer further up the tree, unless that is the gate or the root.
  if {[info exists ::env(RXE_SRAM_CLOCK_UP)] && $::env(RXE_SRAM_CLOCK_UP)} {
    set parent_driver ""
    foreach other [$parent getITerms] {
      if {[$other isOutputSignal]} { set parent_driver [$other getInst] }
    }
    if {$parent_driver ne "" && [string match BUF* [[$parent_driver getMaster] getName]]} {
      set parent [[$parent_driver findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] "sram_clock_buffer_$sram_count"]
  set sram_net [odb::dbNet_create $block "sram_clock_$sram_count"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  lassign [$leaf_driver getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr sram_count
  puts [format "%s clock beside %s, whose driver is %.1f um away, from %s" $inst_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$parent getName]]
}

# Port budgets count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(RXE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

repair_timing_helper

# scan_en is held low in the functional constraints, so repair takes it for a constant and leaves
# its fanout of every scan flop unbuffered. It is repaired here as the signal that shift makes it,
# with a margin for what routing adds, since later repairs see it as a constant again.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]

# Later repairs would take the tree's buffers for dead logic, so where RXE_KEEP_SCAN_TREE is set
# its nets and cells are kept
set scan_nets {}
if {[info exists ::env(RXE_KEEP_SCAN_TREE)] && $::env(RXE_KEEP_SCAN_TREE)} {
  set scan_nets [list [[$block findBTerm scan_en] getNet]]
}
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
  set net [lindex $scan_nets $index]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [$master getName]]} continue
    [$iterm getInst] setDoNotTouch 1
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend scan_nets [$out getNet] }
    }
  }
}
puts "scan_en tree: [llength $scan_nets] nets kept"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
