# Broken scan chain

if {[llength $argv] != 3} { error "usage: tclsh break_chain.tcl NETLIST COPY swap|cut" }
lassign $argv source copy mode

set handle [open $source]
set text [read $handle]
close $handle

# Find every scan data pin
set pins [regexp -all -inline -indices {\.SCD\(([^()]*)\)} $text]
set spans {}
foreach {whole net} $pins { lappend spans $net }
set count [llength $spans]
if {$count < 3} { error "break_chain: only $count scan data pins in $source" }

# Return the instance whose pin list holds an index
proc instance_at {text index} {
  set start [string last " (" $text $index]
  set line [string last "\n" $text $start]
  lindex [string range $text $line+1 $start-1] end
}

proc net_at {text span} { string range $text {*}$span }

# Change the text from its end, so that earlier indices stay valid
switch -- $mode {
  swap {
    # Exchange the scan inputs of two flops a third and two thirds into the netlist
    set first [lindex $spans [expr {$count / 3}]]
    set second [lindex $spans [expr {2 * $count / 3}]]
    set first_net [net_at $text $first]
    set second_net [net_at $text $second]
    puts "break_chain: swapping the scan inputs of [instance_at $text [lindex $first 0]] ([string trim $first_net]) and [instance_at $text [lindex $second 0]] ([string trim $second_net])"
    set text [string replace $text {*}$second $first_net]
    set text [string replace $text {*}$first $second_net]
  }
  cut {
    # Leave the scan input of the flop halfway into the netlist unconnected
    set pin [lindex $spans [expr {$count / 2}]]
    puts "break_chain: cutting the scan input of [instance_at $text [lindex $pin 0]] ([string trim [net_at $text $pin]])"
    set text [string replace $text {*}$pin ""]
  }
  default { error "break_chain: mode must be swap or cut, not '$mode'" }
}

set handle [open $copy w]
puts -nonewline $handle $text
close $handle
puts "break_chain: wrote $copy"
