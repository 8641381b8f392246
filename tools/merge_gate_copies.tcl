# Fold the clock tree's copies of clock gates back into their originals

# Follow a net back through buffers and inverters to its driver
proc merge_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} { return [list port:[$net getName] $inverted] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list undriven:[$net getName] $inverted] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|buf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master]} {
      set step 0
    } elseif {[regexp {__(clkinv|inv|bufinv|clkinvlp)_[0-9]+$} $master]} {
      set step 1
    } else {
      return [list [$inst getName]/[[$driver getMTerm] getName] $inverted]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return [list open:[$inst getName] $inverted] }
    set inverted [expr {$inverted ^ $step}]
    set net $input
  }
  error "merge_gate_copies: no driver within 100 buffers of [$net getName]"
}

# Pair each copy (clone_N_ORIGINAL, dots as underscores) with its original
set merge_block [ord::get_db_block]
set merge_gates [dict create]
set merge_copies {}
foreach inst [$merge_block getInsts] {
  if {![string match "*__sdlclkp_*" [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^clone_[0-9]+_(.+)$} $name -> original]} {
    lappend merge_copies [list $inst $original]
  } else {
    dict lappend merge_gates [string map {. _ [ _ ] _} $name] $inst
  }
}

# Fold a copy only when its CLK, GATE and SCE reach the original's drivers with
# the same polarity, so that the proof never covers a copy that gates otherwise
set merge_count 0
foreach copy $merge_copies {
  lassign $copy inst original
  if {![dict exists $merge_gates $original] || [llength [dict get $merge_gates $original]] != 1} {
    error "merge_gate_copies: [$inst getName] has no single original clock gate named like $original"
  }
  set gate [dict get $merge_gates $original]
  if {[regsub {_[0-9]+$} [[$inst getMaster] getName] {}] ne [regsub {_[0-9]+$} [[$gate getMaster] getName] {}]} {
    error "merge_gate_copies: [$inst getName] is not the same kind of cell as [$gate getName]"
  }
  foreach pin {CLK GATE SCE} {
    set copy_net [[$inst findITerm $pin] getNet]
    set gate_net [[$gate findITerm $pin] getNet]
    if {$copy_net eq "NULL" || $gate_net eq "NULL"} {
      error "merge_gate_copies: pin $pin of [$inst getName] or [$gate getName] is open"
    }
    set copy_root [merge_root $copy_net]
    set gate_root [merge_root $gate_net]
    if {$copy_root ne $gate_root} {
      error "merge_gate_copies: pin $pin of [$inst getName] reaches $copy_root, but [$gate getName] reaches $gate_root"
    }
  }
  set copy_out [[$inst findITerm GCLK] getNet]
  set gate_out [[$gate findITerm GCLK] getNet]
  foreach iterm [$copy_out getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $gate_out
  }
  odb::dbInst_destroy $inst
  if {![llength [$copy_out getITerms]] && ![llength [$copy_out getBTerms]]} {
    odb::dbNet_destroy $copy_out
  }
  incr merge_count
}
puts "merge_gate_copies: $merge_count copies of clock gates folded into their originals, each with the same CLK, GATE and SCE drivers"
