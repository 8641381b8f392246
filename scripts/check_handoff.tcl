# Hand-off views against the final layout

set views $::env(CHECK_VIEWS)
set corners $::env(CHECK_CORNERS)
set modes $::env(CHECK_MODES)
set failures 0
set_thread_count $::env(NUM_CORES)

proc result {name ok detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-9s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
}

# Name up to five items of a list, and count the rest
proc some {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} { lappend shown "and [expr {[llength $items] - 5}] more" }
  join $shown ", "
}

proc present {name} {
  global views
  expr {[file exists $views/$name] && [file size $views/$name] > 0}
}

# Check that every view is there and not empty
set files [list ofe.gds ofe.lef ofe.v]
foreach corner $corners { lappend files ofe_$corner.lib ofe_$corner.spef }
foreach mode $modes { lappend files ofe_$mode.sdc }
set missing [lmap name $files { if {[present $name]} continue; set name }]
result files [expr {[llength $missing] == 0}] \
  "[expr {[llength $files] - [llength $missing]}] of [llength $files] views present and not empty[expr {[llength $missing] ? ", missing or empty: [some $missing]" : ""}]"

# Read the final DEF with its libraries, and the functional constraints
set lefs $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $lefs/sky130_fd_sc_hd.tlef
read_lef $lefs/sky130_fd_sc_hd_merged.lef
foreach view [glob $::env(SRAM_VIEWS)/*.lef] { read_lef $view }
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [glob $::env(SRAM_VIEWS)/*.lib] { read_liberty $view }
read_def $::env(CHECK_DEF)
unset -nocomplain ::env(OFE_SCAN_FREE)
set ::clock_tree_built 1
read_sdc constraints/ofe_func.sdc
set_propagated_clock [all_clocks]
puts "check_handoff: read $::env(CHECK_DEF) and constraints/ofe_func.sdc"

set block [ord::get_db_block]
set die [$block getDieArea]
set ports [dict create]
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  } else {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
}

# Return the sorted shapes {layer xMin yMin xMax yMax} of a port or a pin
proc bterm_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort -unique $shapes
}
proc mterm_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} continue
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort -unique $shapes
}

# Name the die edge that a shape touches
proc side {shape} {
  global die
  lassign $shape layer x0 y0 x1 y1
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y1 >= [$die yMax]} { return north }
  if {$y0 <= [$die yMin]} { return south }
  return inside
}

# Abstract: pins, directions, layers and places against the DEF, then obstructions
set master NULL
if {[present ofe.lef]} {
  read_lef $views/ofe.lef
  set master [[ord::get_db] findMaster ofe]
}
if {$master eq "NULL"} {
  result abstract 0 "no macro ofe in $views/ofe.lef"
} else {
  set wrong {}
  set shapes_matched 0
  set sides [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { lappend wrong "$name missing"; continue }
    if {[$mterm getIoType] ne [$bterm getIoType]} { lappend wrong "$name [$mterm getIoType] for [$bterm getIoType]" }
    set expected [bterm_shapes $bterm]
    if {[mterm_shapes $mterm] ne $expected} { lappend wrong "$name shapes differ"; continue }
    incr shapes_matched [llength $expected]
    if {$name ni $supplies} {
      set shape [lindex $expected 0]
      dict lappend sides "[side $shape] [lindex $shape 0]" $name
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} { lappend wrong "[$mterm getName] not in the DEF" }
  }
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} { lappend wrong "size differs from the die" }

  # Obstructions: met1 to met4 over the whole die, met5 only on the supply straps
  set straps {}
  foreach name $supplies { lappend straps {*}[bterm_shapes [$block findBTerm $name]] }
  set covered {}
  set stray 0
  set met5 0
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$layer eq "met5"} {
      incr met5
      if {$shape ni $straps} { incr stray }
    } elseif {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      lappend covered $layer
    }
  }
  foreach layer {met1 met2 met3 met4} {
    if {$layer ni $covered} { lappend wrong "$layer not blocked over the die" }
  }
  if {$stray || !$met5} { lappend wrong "$stray of $met5 met5 obstructions off the supply straps" }
  set layout [join [lmap key [lsort [dict keys $sides]] { format "%s %d" $key [llength [dict get $sides $key]] }] ", "]
  result abstract [expr {[llength $wrong] == 0}] \
    "[llength [$master getMTerms]] LEF pins for [dict size $ports] signal and [llength $supplies] supply ports in the DEF, $shapes_matched shapes equal, $met5 met5 obstructions on straps, sides: $layout[expr {[llength $wrong] ? "; faults: [some $wrong]" : ""}]"
}

# Return the clocks that timed paths reach from an input port or leave by an output port
proc path_clocks {port side} {
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set property [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]
  set found {}
  foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set clock [get_property $end $property]
    if {$clock ne "" && $clock ne "NULL"} { lappend found [get_name $clock] }
  }
  lsort -unique $found
}

# Timed paths of the design at each port: setup and hold clocks, or launch clocks
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set clock_ports [lsort -unique $clock_ports]
set expected [dict create]
set untimed {}
foreach name [dict keys $ports] {
  if {$name in $clock_ports} continue
  set port [get_ports $name]
  if {[dict get $ports $name] eq "input"} {
    set arcs [dict create setup [path_clocks $port max] hold [path_clocks $port min]]
  } else {
    set arcs [dict create output [lsort -unique [concat [path_clocks $port max] [path_clocks $port min]]]]
  }
  if {![llength [concat {*}[dict values $arcs]]]} { lappend untimed $name }
  dict set expected $name $arcs
}
puts "check_handoff: [expr {[dict size $expected] - [llength $untimed]}] ports on timed paths, [llength $untimed] on none ([some $untimed])"

# Read a model's pins, directions, clock flags and arcs {pin {kind {clocks}}}
proc read_model {path} {
  set source [open $path]
  set text [read $source]
  close $source
  set model [dict create cell "" pins {} pg {} arcs {} count 0 unparsed {}]
  set stack {}
  set pin ""
  set related ""
  set type ""
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack $group
      switch $group {
        cell { dict set model cell $name }
        pin { set pin $name; dict set model pins $name [dict create direction "" clock 0] }
        pg_pin { dict lappend model pg $name }
      }
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*\)\s*\{$} $line -> group]} {
      lappend stack $group
      if {$group eq "timing"} { set related ""; set type "" }
      continue
    }
    if {$line eq "\}"} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing" && $pin ne ""} {
        if {$type eq "" || ($related eq "" && ![string match *_clock_tree_path $type])} {
          dict lappend model unparsed "line $number: timing group without related_pin or timing_type"
        }
        dict set model arcs $pin $type [lsort -unique [concat [expr {[dict exists $model arcs $pin $type] ? [dict get $model arcs $pin $type] : {}}] $related]]
        dict incr model count
      }
      if {$group eq "pin"} { set pin "" }
      continue
    }
    if {[string match "*\{*" $line] || [string match "*\}*" $line]} {
      dict lappend model unparsed "line $number: $line"
      continue
    }
    if {[lindex $stack end] eq "pin" && [regexp {^direction\s*:\s*(\w+)\s*;} $line -> direction]} {
      dict set model pins $pin direction $direction
    }
    if {[lindex $stack end] eq "pin" && [regexp {^clock\s*:\s*true\s*;} $line]} {
      dict set model pins $pin clock 1
    }
    if {[lindex $stack end] eq "timing"} {
      regexp {^related_pin\s*:\s*"([^"]+)"\s*;} $line -> related
      regexp {^timing_type\s*:\s*(\w+)\s*;} $line -> type
    }
  }
  if {[llength $stack]} { dict lappend model unparsed "unbalanced braces" }
  return $model
}

# Return the clocks of a model pin's arcs of one kind
proc model_clocks {model pin kind} {
  set patterns [dict get {setup {setup_* recovery_*} hold {hold_* removal_*} output {rising_edge falling_edge}} $kind]
  set found {}
  if {![dict exists $model arcs $pin]} { return {} }
  dict for {type clocks} [dict get $model arcs $pin] {
    foreach pattern $patterns {
      if {[string match $pattern $type]} { lappend found {*}$clocks }
    }
  }
  lsort -unique $found
}

# Models: every port with its direction, clocks as clock pins, and an arc to
# or from each clock that the design times the port against
set model_ok 1
set model_details {}
foreach corner $corners {
  set name ofe_$corner.lib
  if {![present $name]} { set model_ok 0; lappend model_details "$corner missing"; continue }
  if {[catch { read_liberty $views/$name } message]} {
    set model_ok 0
    lappend model_details "$corner not read: $message"
    continue
  }
  set model [read_model $views/$name]
  set wrong [dict get $model unparsed]
  if {[dict get $model cell] ne "ofe"} { lappend wrong "cell [dict get $model cell] for ofe" }
  dict for {port direction} $ports {
    if {![dict exists $model pins $port]} { lappend wrong "$port missing"; continue }
    if {[dict get $model pins $port direction] ne $direction} { lappend wrong "$port [dict get $model pins $port direction] for $direction" }
    if {[dict get $model pins $port clock] != ($port in $clock_ports)} { lappend wrong "$port clock flag" }
  }
  foreach pin [dict keys [dict get $model pins]] {
    if {![dict exists $ports $pin]} { lappend wrong "$pin not a port" }
  }
  foreach supply $supplies {
    if {$supply ni [dict get $model pg]} { lappend wrong "$supply no supply pin" }
  }
  dict for {port arcs} $expected {
    if {![dict exists $model pins $port]} continue
    dict for {kind clocks} $arcs {
      set found [model_clocks $model $port $kind]
      if {$found ne $clocks} { lappend wrong "$port $kind arcs to {$found} for {$clocks}" }
    }
  }
  set timed_arcs 0
  dict for {pin kinds} [dict get $model arcs] { incr timed_arcs [dict size $kinds] }
  if {[llength $wrong]} { set model_ok 0 }
  lappend model_details [format "%s %d pins, %d timing groups%s" $corner [dict size [dict get $model pins]] \
    [dict get $model count] [expr {[llength $wrong] ? " ([llength $wrong] faults: [some $wrong])" : ""}]]
}
result models $model_ok "[join $model_details "; "]; clock pins [join $clock_ports ", "]"

# Netlist: the ports of module ofe against the DEF
if {![present ofe.v]} {
  result netlist 0 "ofe.v missing or empty"
} else {
  set source [open $views/ofe.v]
  set text [read $source]
  close $source
  set wrong {}
  if {![regexp {module\s+ofe\s*\(([^;]*)\);(.*?)\mendmodule} $text -> header body]} {
    result netlist 0 "no module ofe in ofe.v"
  } else {
    set listed [lmap name [split $header ,] { string trim $name }]
    set declared [dict create]
    foreach {- direction range names} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);} $body] {
      foreach name [split $names ,] {
        set name [string trim $name]
        if {$name ni $listed} { lappend wrong "$name declared, not listed" }
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set declared "$name\[$bit\]" $direction
          }
        } else {
          dict set declared $name $direction
        }
      }
    }
    dict for {port direction} $ports {
      if {![dict exists $declared $port]} { lappend wrong "$port missing"; continue }
      if {[dict get $declared $port] ne $direction} { lappend wrong "$port [dict get $declared $port] for $direction" }
    }
    foreach port [dict keys $declared] {
      if {![dict exists $ports $port]} { lappend wrong "$port not in the DEF" }
    }
    set instances [regexp -all -line {^\s*sky130_\w+\s+\S+\s+\(} $body]
    set placed 0
    foreach inst [$block getInsts] {
      if {![regexp {__(fill_|tapvpwrvgnd_)} [[$inst getMaster] getName]]} { incr placed }
    }
    if {$instances != $placed} { lappend wrong "$instances instances for $placed in the DEF" }
    result netlist [expr {[llength $wrong] == 0}] \
      "[dict size $declared] port bits for [dict size $ports] in the DEF, $instances instances[expr {[llength $wrong] ? "; faults: [some $wrong]" : ""}]"
  }
}

# Parasitics: a SPEF of design ofe for each corner
set wrong {}
foreach corner $corners {
  set name ofe_$corner.spef
  if {![present $name]} { lappend wrong "$corner missing"; continue }
  set source [open $views/$name]
  set head [read $source 4096]
  close $source
  if {![regexp {\*SPEF\s} $head] || ![regexp {\*DESIGN\s+"ofe"} $head]} { lappend wrong "$corner header" }
}
result spef [expr {[llength $wrong] == 0}] "[llength $corners] corners[expr {[llength $wrong] ? "; faults: [some $wrong]" : ""}]"

# Constraints: both clocks created in each mode
set wrong {}
foreach mode $modes {
  set name ofe_$mode.sdc
  if {![present $name]} { lappend wrong "$mode missing"; continue }
  set source [open $views/$name]
  set text [read $source]
  close $source
  foreach clock {clk axil_clk} {
    if {![regexp "create_clock -name $clock " $text]} { lappend wrong "$mode has no $clock" }
  }
}
result sdc [expr {[llength $wrong] == 0}] "[llength $modes] modes[expr {[llength $wrong] ? "; faults: [some $wrong]" : ""}]"

puts "check_handoff: $failures failures"
if {$failures} { exit 1 }
