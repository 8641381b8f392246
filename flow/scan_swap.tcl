# Scan flop swap

source $::env(FLOW_DIR)/common.tcl

# Swap every flop for its scan twin. The two masters differ in pins, so each flop is
# rebuilt as its twin under the same name, with the same nets on the pins they share.
set db [ord::get_db]
set block [ord::get_db_block]
set flops {}
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {__e?df} [$master getName]]} continue
  set twin [ofe_scan_twin [$master getName]]
  if {$twin eq ""} {
    lappend unswapped [$inst getName]
  } else {
    lappend flops [list $inst [$db findMaster $twin]]
  }
}
if {[llength $unswapped]} { error "scan_swap: no scan twin for [join [lrange $unswapped 0 9]]" }

foreach pair $flops {
  lassign $pair flop twin
  set name [$flop getName]
  set nets {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
  }
  set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $flop
  $scan_flop rename $name
}
puts "scan_swap: [llength $flops] flops swapped for their scan twins"

# Put every scan enable on the scan_en port until the stitch buffers it
set scan_enable [[ord::get_db_block] findNet scan_en]
foreach inst [[ord::get_db_block] getInsts] {
  if {![ofe_is_scan_flop [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $scan_enable
}
