# Placed partition against its constraints: every endpoint timed, every SDC name found,
# macros legal and every supply pin joined. Any fault ends the run with status 1.

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

read_db $::env(DB)
foreach lib $::env(LIBS) { read_liberty $lib }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work [file dirname $::env(DB)]

# Constraints that match nothing
log_begin $work/check_sdc.log
read_sdc $::env(SDC)
log_end
set log [open $work/check_sdc.log]
foreach line [split [read $log] \n] {
  if {[regexp {WARNING STA-|ERROR STA-|not found} $line]} { fail "constraint: $line" }
}
close $log

# Unconstrained endpoints and unclocked registers
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $work/check_setup.rpt
set report [open $work/check_setup.rpt]
foreach line [split [read $report] \n] {
  if {[regexp -nocase {warning|unconstrained|no clock|no input delay|no output delay} $line]} { fail "setup: $line" }
}
close $report

# Macros: placed, fixed, inside the core and apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus]" }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { fail "macro $name overlaps $other" }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {![llength $boxes]} { fail "no macro found" }
if {[catch {check_placement -verbose -report_file_name $work/check_placement.rpt} message]} { fail "placement: $message" }

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not joined"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $work/check_$net.rpt} message]} { fail "grid $net: $message" }
}

if {[llength $failures]} {
  puts "check_place: [llength $failures] faults"
  exit 1
}
puts "check_place: clean"
