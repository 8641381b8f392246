# Netlist with one cell swapped

lassign $argv input output from to pattern
if {$pattern eq ""} {
  puts stderr "usage: swap_cell.tcl INPUT OUTPUT FROM TO PATTERN"
  puts stderr "The first instance of master FROM whose connections match PATTERN becomes TO, in the same drive."
  exit 2
}

# Read the netlist
set channel [open $input r]
set text [read $channel]
close $channel

# Walk the instances of the master until one matches
set start 0
set swapped ""
while {[regexp -start $start -indices "\n\\s*(${from})(_\\d+)\\s+(\\S+)\\s*\\(" $text match master drive name]} {
  set body_end [string first ");" $text [lindex $match 1]]
  set body [string range $text [lindex $match 1] $body_end]
  if {[regexp -- $pattern $body]} {
    set swapped [string range $text {*}$name]
    set text [string replace $text {*}$master $to]
    break
  }
  set start $body_end
}
if {$swapped eq ""} {
  puts stderr "swap_cell: no $from instance matches '$pattern' in $input"
  exit 1
}

# Write the copy
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "swap_cell: $swapped is $to instead of $from in $output"
