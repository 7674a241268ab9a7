# Pick register clocked later
# The free-context pick searches 64 records through about 25 cells, and its register is clocked from
# the dispatcher's gate about 90 ps before the records' bank gates that launch the search. A buffer
# ahead of the register's clock pins moves its capture later, and the repair that follows takes care
# of the paths that start there.

set pick_clock_pins {}
foreach pin [get_pins -of_objects [get_cells {u_core.u_dispatch.u_records.free_context*}]] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    lappend pick_clock_pins $pin
  }
}
if {[llength $pick_clock_pins] != 6} {
  error "pick register: [llength $pick_clock_pins] clock pins found, 6 expected"
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pick_clock_pins -load_pins_on_diff_nets \
  -buffer_name pick_clock -net_name pick_clock
puts "pick register: 6 clock pins behind one buffer"
