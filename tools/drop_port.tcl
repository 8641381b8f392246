# Netlist port to wire

lassign $argv input output port
if {$port eq ""} {
  puts stderr "usage: drop_port.tcl INPUT OUTPUT PORT"
  exit 2
}

# Read the netlist
set channel [open $input r]
set text [read $channel]
close $channel

# Find the header of the first module, up to the end of its port list
if {![regexp -indices {module\s+\S+\s*\(} $text header]} {
  puts stderr "drop_port: no module header in $input"
  exit 1
}
set header_begin [lindex $header 1]
set header_end [string first ");" $text $header_begin]
set ports [string range $text [expr {$header_begin + 1}] [expr {$header_end - 1}]]

# Take the port out of the list
set kept {}
set found 0
foreach name [split $ports ","] {
  if {[string trim $name] eq $port} {
    set found 1
  } else {
    lappend kept $name
  }
}
if {!$found} {
  puts stderr "drop_port: $port is not a port of $input"
  exit 1
}
set text [string replace $text [expr {$header_begin + 1}] [expr {$header_end - 1}] [join $kept ","]]

# Declare it as a wire, so that its drivers stay
set pattern "(\n\\s*)output(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)"
if {[regsub $pattern $text {\1wire\2} text] != 1} {
  puts stderr "drop_port: no output declaration of $port in $input"
  exit 1
}

# Write the copy
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "drop_port: $port of $input is a wire in $output"
