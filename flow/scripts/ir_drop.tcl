# Static drop of one level at a multiple of its full-load power, fed at its bumps or its supply pins
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_sdc $::env(SDC)

# Layer and via resistances: the platform's, and M8 and M9 from the project's file at the top.
# The technology LEF gives none, and without them the grid's resistances are only guessed.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(LAYER_RC)]} { source $::env(LAYER_RC) }

set block [ord::get_db_block]
set scale $::env(POWER_SCALE)
set vdd $::env(VDD)
set work $::env(WORK)
file mkdir $work
set report [open $::env(REPORT) w]
puts $report "level $::env(LEVEL) scale $scale vdd $vdd"

# Macro power by master, in mW; a missing master is an error
foreach {master power} $::env(MACRO_MW) { set macro_mw($master) $power }

# Feed points, one line each: x, y, size in um, volts
proc write_sources {path points volts} {
  set out [open $path w]
  foreach point $points {
    lassign $point x y size
    puts $out [format "%.3f, %.3f, %.3f, %s" $x $y $size $volts]
  }
  close $out
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# M9 straps of each net: centre and width in um
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
        lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box getDX] / double($dbu)}]]
      }
    }
  }
  set straps($net) [lsort -real -index 0 -unique $straps($net)]
}

foreach net {VDD VSS} {
  set points {}
  if {$::env(FEED) eq "bumps"} {
    # Bumps on a square pitch, VDD and VSS alternating along rows and columns, with VDD at the first
    # site. The first column sits between the first VSS and VDD straps, and rows start half a pitch
    # up. Each bump lands on the nearest M9 strap of its net and is fed at three points over its pad.
    set pitch $::env(BUMP_PITCH)
    set pad $::env(BUMP_PAD)
    if {[llength $straps(VDD)] == 0 || [llength $straps(VSS)] == 0} {
      puts $report "FAIL no M9 straps"
      close $report
      exit 1
    }
    set x0 [expr {([lindex $straps(VDD) 0 0] + [lindex $straps(VSS) 0 0]) / 2.0}]
    set column 0
    for {set x $x0} {$x + $pad / 2.0 <= $width} {set x [expr {$x + $pitch}]} {
      set row 0
      for {set y [expr {$pitch / 2.0}]} {$y + $pad / 2.0 <= $height} {set y [expr {$y + $pitch}]} {
        if {(($row + $column) % 2 == 0) == ($net eq "VDD")} {
          set best {}
          foreach strap $straps($net) {
            if {$best eq "" || abs([lindex $strap 0] - $x) < abs([lindex $best 0] - $x)} { set best $strap }
          }
          foreach dy [list [expr {-$pad * 15.0 / 32.0}] 0.0 [expr {$pad * 15.0 / 32.0}]] {
            lappend points [list [lindex $best 0] [expr {$y + $dy}] [lindex $best 1]]
          }
        }
        incr row
      }
      incr column
    }
  } else {
    # Partition: the parent's straps land on the supply pins, one feed point at every pitch along each pin
    set pitch $::env(PIN_FEED_PITCH)
    foreach pin [[$block findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set size [expr {[$box getDY] / double($dbu)}]
        for {set x [expr {$x0 + $pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
          lappend points [list $x $y $size]
        }
      }
    }
  }
  # Self-tests feed the net at its first sites alone
  if {[info exists ::env(FEED_LIMIT)]} {
    set points [lrange $points 0 [expr {$::env(FEED_LIMIT) * ($::env(FEED) eq "bumps" ? 3 : 1) - 1}]]
  }
  if {[llength $points] == 0} {
    puts $report "FAIL no feed points for $net"
    close $report
    exit 1
  }
  set volts [expr {$net eq "VDD" ? $vdd : 0.0}]
  write_sources $work/$net.vsrc $points $volts
  puts $report "sources $net [llength $points]"
}

# Instance power at the given scale: standard cells from the workload, macros from their figures
proc load_power {copy} {
  global block scale macro_mw report
  set count 0
  set total 0.0
  set in [open $::env(INSTANCE_POWER_DIR)/$copy.tsv]
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name power
    set watts [expr {$power * $scale}]
    set_pdnsim_inst_power -inst $name -power $watts
    set total [expr {$total + $watts}]
    incr count
  }
  close $in
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match CORE* [[$inst getMaster] getType]]} { continue }
    if {[info exists macro_mw($master)]} {
      set watts [expr {$macro_mw($master) * 1e-3 * $scale}]
    } elseif {[info exists ::env(BLOCK_MW_[$inst getName])]} {
      set watts [expr {$::env(BLOCK_MW_[$inst getName]) * 1e-3 * $scale}]
    } else {
      puts $report "FAIL no power for macro [$inst getName] ($master)"
      close $report
      exit 1
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
  }
  puts $report [format "power %s cells %d total_mw %.3f" $copy $count [expr {$total * 1e3}]]
}

# Worst drop of each rail, from the voltage of every instance pin on it
foreach copy $::env(COPIES) {
  load_power $copy
  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $vdd : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $volts
    set voltages $work/$copy.$net.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $voltages -error_file $work/$copy.$net.errors
    set worst 0.0
    set nodes 0
    set in [open $voltages]
    gets $in
    while {[gets $in line] >= 0} {
      set voltage [lindex [split $line ,] end]
      set drop [expr {abs($volts - $voltage)}]
      if {$drop > $worst} { set worst $drop }
      incr nodes
    }
    close $in
    puts $report [format "drop %s %s nodes %d worst_mv %.3f" $copy $net $nodes [expr {$worst * 1e3}]]
  }
}
close $report
