# Scan chain stitching

source $::env(FLOW_DIR)/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

# Place once without the pins' pull, since the stock step skips this when every pin is placed
global_placement -skip_io -density [place_density_with_lb_addon]

# Return the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *clkp* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in vertical stripes, walking up and down in turn
proc serpentine {flops stripe_width} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set stripe [expr {int($x / $stripe_width)}]
    set along [expr {$stripe % 2 ? -$y : $y}]
    lappend keyed [list $stripe $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Return the net on an output pin, creating one where the pin drives nothing
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Sort the flops by clock domain
set domains [dict create clk {} axil_clk {}]
foreach inst [$block getInsts] {
  if {![ofe_is_scan_flop [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} { error "scan_stitch: [$inst getName] is clocked from '$port'" }
  dict lappend domains $port $inst
}
set stripe_width [ofe_dbu 150]
set ordered [concat [serpentine [dict get $domains axil_clk] $stripe_width] [serpentine [dict get $domains clk] $stripe_width]]
set axil_count [llength [dict get $domains axil_clk]]
puts "scan_stitch: $axil_count flops on axil_clk and [llength [dict get $domains clk]] on clk"

# Cut the order into chains of nearly equal length
set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chains [lrange $ordered $first $last]
}

# Keep a synchronizer's first stage off the end of a chain, because its
# captured value would then reach scan_out through no other flop
set chains [lmap members $chains {
  set end [lindex $members end]
  if {[regexp {reset_sync.*stage.*0} [$end getName]]} {
    set members [lreplace $members end-1 end $end [lindex $members end-1]]
  }
  set members
}]

# Stitch each chain from scan_in to scan_out, with a lockup latch where it passes from axil_clk to clk
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  set latches 0
  foreach flop $members {
    if {$position == $axil_count && $position > 0 && $flop ne [lindex $members 0]} {
      set source [lindex $ordered [expr {$position - 1}]]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      lassign [centre $flop] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      incr latches
    }
    [$flop findITerm SCD] connect $previous
    set previous [output_net [$flop findITerm Q]]
    incr position
  }

  # Take scan_out off the RTL's tie and onto the chain's last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {[string match *__conb_* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} { odb::dbNet_destroy $tie_net }
  }
  $scan_out connect $previous
  puts "scan_stitch: chain $chain, [llength $members] flops, $latches lockup latches, ends on [[lindex $members end] getName]"
}

# Buffer scan_en as a tree: groups of at most 24 loads, each driven from their centre
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set scan_enable [$block findNet scan_en]
set loads [lmap iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} { set iterm } else continue
}]

proc split_group {loads limit} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set keyed [lmap iterm $loads {list [lindex [$iterm getAvgXY] $index] $iterm}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_group [lrange $sorted 0 $half-1] $limit] [split_group [lrange $sorted $half end] $limit]
}

set level 0
set buffers 0
while {[llength $loads] > 24} {
  set next {}
  set group_index 0
  foreach group [split_group $loads 24] {
    set name "scan_en_tree_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    set xs [lmap iterm $group {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $group {lindex [$iterm getAvgXY] 2}]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    lappend next [$buffer findITerm A]
    incr group_index
    incr buffers
  }
  set loads $next
  incr level
}
puts "scan_stitch: scan_en tree of $buffers buffers in $level levels"

global_connect

# Write the stitched netlist, which revision B starts from
write_verilog $::env(OFE_SCAN_NETLIST)
puts "scan_stitch: wrote $::env(OFE_SCAN_NETLIST)"
