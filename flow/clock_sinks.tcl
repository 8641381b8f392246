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

# Read the functional constraints with the clock ports undriven, so that
# insertion delay counts from the edge at the block's pin. The buf_2 that the
# specification puts on every port, clocks included, would add 0.4 to 0.55 ns
# on the root nets. Naming a mode replaces the session's constraints, which
# is the only way to take a driving cell off a port.
proc ofe_read_sdc_clock_from_pin {sdc} {
  set ::ofe_clock_from_pin 1
  read_sdc -mode clock_from_pin $sdc
  unset ::ofe_clock_from_pin
  set_propagated_clock [all_clocks]
}
