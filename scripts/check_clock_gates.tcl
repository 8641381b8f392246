# Clock gate test enables

read_db $::env(GATES_DB)
if {[info exists ::env(GATES_SPOIL)]} { source $::env(GATES_SPOIL) }

# Every clock gate must take its test enable from scan_en, through buffers
# (single and double buffers) and an even number of inverters at most
set gates 0
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  incr gates
  set net [[$inst findITerm SCE] getNet]
  set inverted 0
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    if {![regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv)_\d+$} $master -> kind]} { set net "NULL"; break }
    if {$kind in {inv clkinv bufinv}} { set inverted [expr {!$inverted}] }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || $inverted || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    lappend loose [$inst getName]
  }
}
foreach name [lrange $loose 0 9] {
  puts "check_clock_gates: $name does not take scan_en on SCE"
}
set verdict [expr {[llength $loose] || !$gates ? "FAIL" : "pass"}]
puts "check_clock_gates: [file tail $::env(GATES_DB)], $gates clock gates, [llength $loose] without scan_en on their test enable, $verdict"
if {$verdict eq "FAIL"} { exit 1 }
