#!/usr/bin/env tclsh
# Run-time SRAM views

set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out_dir [lindex $argv 0]
file mkdir $out_dir

foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  # Drop the 0.04 ns slew limit on address and mask pins, which no cell meets
  set in [open $sram_dir/lib/${name}_TT_1p8V_25C.lib]
  set out [open $out_dir/$name.lib w]
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  puts "sram_views: $name.lib, $dropped pin slew limits removed"

  # Give every input pin a gate area, so that antenna repair protects it
  set in [open $sram_dir/lef/$name.lef]
  set out [open $out_dir/$name.lef w]
  set added 0
  while {[gets $in line] >= 0} {
    puts $out $line
    if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
      puts $out "${indent}ANTENNAGATEAREA 0.06 ;"
      incr added
    }
  }
  close $in
  close $out
  puts "sram_views: $name.lef, gate area on $added input pins"
}
