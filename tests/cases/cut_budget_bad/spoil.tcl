# Mirror the free logic east to west

# Every unfenced standard cell moves to the mirror image of its place across
# the core's centre line, so that the pool's words, the write bus and the
# units' buses all run the length of the band.
set block [ord::get_db_block]
set core [$block getCoreArea]
set span [expr {[$core xMin] + [$core xMax]}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$span - $x - $width}] $y
  incr moved
}
puts "spoil: $moved cells mirrored"
