# Clock tree sinks

# Return the rising-edge register clock pins of a clock, SRAM clock pins included.
# Clock gates and the lockup latches are no sinks of the tree.
proc ofe_clock_sinks {clock} {
  all_registers -clock $clock -edge_triggered -clock_pins
}

# Return {count min mean max} of the late arrival at the given pins, in ns
proc ofe_arrival_spread {pins {property arrival_max_rise}} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin $property]
    if {$time eq "" || ![string is double $time]} continue
    lappend times $time
  }
  if {![llength $times]} { return [list 0 0 0 0] }
  list [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

# Take the constraints' driving cell off each clock port, so that insertion
# delay counts from the edge at the block's pin, where the neighbours' trees
# hand over and where the hand-off views measure it. The buf_2 that the
# specification puts on every port would add 0.4 to 0.55 ns on the root nets.
# There is no command that undoes set_driving_cell, so the cell is set empty.
proc ofe_clock_pins_ideal {} {
  foreach port [get_ports {clk axil_clk}] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
  }
}
