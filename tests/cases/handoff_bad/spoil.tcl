# Spoiled hand-off views for the check's own test

lassign $argv views spoiled
set views [file normalize $views]
file delete -force $spoiled
file mkdir $spoiled

proc read_file {path} {
  set source [open $path]
  set text [read $source]
  close $source
  return $text
}

# Make a folder that links every view and holds one spoiled copy
proc spoil {kind name text} {
  global views spoiled
  set folder $spoiled/$kind
  file mkdir $folder
  foreach path [glob $views/ofe*] {
    if {[file tail $path] ne $name} { file link -symbolic $folder/[file tail $path] $path }
  }
  set target [open $folder/$name w]
  puts -nonewline $target $text
  close $target
  puts "spoil: $kind/$name"
}

# Move the pin of s_cur_tvalid 10 um north in the abstract
set lines [split [read_file $views/ofe.lef] \n]
set start [lsearch -exact $lines "  PIN s_cur_tvalid"]
set index [lsearch -start $start -regexp $lines {^\s*RECT\s}]
if {$start < 0 || $index < 0} { error "no pin s_cur_tvalid in ofe.lef" }
lassign [regexp -inline -all {[-\d.]+} [lindex $lines $index]] x0 y0 x1 y1
lset lines $index [format "        RECT  %s %.3f %s %.3f ;" $x0 [expr {$y0 + 10}] $x1 [expr {$y1 + 10}]]
spoil abstract ofe.lef [join $lines \n]

# Drop the setup arc of m_flow_tready from the fast model
set name ofe_ff_n40C_1v95.lib
set lines [split [read_file $views/$name] \n]
set start [lsearch -regexp $lines {^\s*pin\("m_flow_tready"\)}]
set type [lsearch -start $start -regexp $lines {timing_type : setup_rising;}]
set first [lsearch -start $start -regexp $lines {^\s*timing\(\)}]
while {$first >= 0} {
  set next [lsearch -start [expr {$first + 1}] -regexp $lines {^\s*timing\(\)}]
  if {$next < 0 || $next > $type} break
  set first $next
}
if {$start < 0 || $type < 0 || $first < 0 || $first > $type} { error "no setup arc of m_flow_tready in $name" }
set indent [string length [lindex [regexp -inline {^\s*} [lindex $lines $first]] 0]]
set last [expr {$type + 1}]
while {[lindex $lines $last] ne "[string repeat " " $indent]\}"} { incr last }
spoil model $name [join [lreplace $lines $first $last] \n]

# Drop the port irq from the netlist
set text [read_file $views/ofe.v]
set count [regsub {\n\s*irq,} $text {} text]
incr count [regsub {\n\s*output irq;} $text {} text]
if {$count != 2} { error "no port irq in ofe.v" }
spoil netlist ofe.v $text
