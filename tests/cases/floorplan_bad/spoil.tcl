# Spoiled floorplan for the check's own test

set spoil_block [ord::get_db_block]

# Move the first flow SRAM off the manufacturing grid
foreach inst [$spoil_block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 1}] $y
    $inst setPlacementStatus FIRM
    break
  }
}

# Take the supply pins of one cell off their net
foreach inst [$spoil_block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cut 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      set cut 1
    }
  }
  if {$cut} break
}

# Put a row into the halo of the first line-buffer SRAM
foreach inst [$spoil_block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    set box [$inst getBBox]
    set row [lindex [$spoil_block getRows] 0]
    set site [$row getSite]
    odb::dbRow_create $spoil_block spoiled_row $site [expr {[$box xMax] + 2000}] [$box yMin] R0 HORIZONTAL 10 [$site getWidth]
    break
  }
}

# Add a flop with an asynchronous reset
set spoil_master [[ord::get_db] findMaster sky130_fd_sc_hd__dfrtp_1]
odb::dbInst_create $spoil_block $spoil_master spoiled_async_flop

# Add 2,500 large buffers, about 3 points of utilization
set spoil_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
for {set index 0} {$index < 2500} {incr index} {
  odb::dbInst_create $spoil_block $spoil_master spoil_buffer_$index
}
