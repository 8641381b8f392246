# Give the first copy of a clock gate another enable

# The copy's GATE pin moves to the net of its own SCE pin, so the copy no
# longer gates like its original; folding it back must be refused.
set block [ord::get_db_block]
set spoiled 0
foreach inst [$block getInsts] {
  if {![string match "clone_*" [$inst getName]]} continue
  if {![string match "*__sdlclkp_*" [[$inst getMaster] getName]]} continue
  set gate ""
  set sce ""
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getName] {
      GATE { set gate $iterm }
      SCE { set sce [$iterm getNet] }
    }
  }
  $gate disconnect
  $gate connect $sce
  puts "spoil: GATE of [$inst getName] now on [$sce getName]"
  set spoiled 1
  break
}
if {!$spoiled} { error "spoil: no copy of a clock gate to spoil" }
