# Give one clock gate another test enable

# The last clock gate's SCE pin moves to the net of its own GATE pin, so that
# scan shift would no longer open it; the check must name it.
set spoiled ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} { set spoiled $inst }
}
if {$spoiled eq ""} { error "spoil: no clock gate to spoil" }
set sce [$spoiled findITerm SCE]
$sce disconnect
$sce connect [[$spoiled findITerm GATE] getNet]
puts "spoil: SCE of [$spoiled getName] now on [[[$spoiled findITerm GATE] getNet] getName]"
