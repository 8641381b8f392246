# Layout pictures

set platform $::env(FLOW_HOME)/platforms/sky130hd
set out_dir $::env(PICTURE_DIR)
file mkdir $out_dir

# Read the kit and SRAM views, then the placed DEF
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach view [glob $::env(SRAM_VIEWS)/*.lef] { read_lef $view }
read_def $::env(PLACED_DEF)
puts "pictures: read $::env(PLACED_DEF)"

# Hide the power grid and the routing blockages, which cover the cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Tracks/*" visible false

# Save the whole die 1400 pixels wide, the smallest at which cells are drawn, then with the placement density map
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
set resolution [expr {[lindex $area 2] / 1400.0}]

# Draw a routed DEF once, with its signal wires, and stop
if {[info exists ::env(PICTURE_NAME)]} {
  save_image -area $area -resolution $resolution $out_dir/$::env(PICTURE_NAME).png
  puts "pictures: wrote $out_dir/$::env(PICTURE_NAME).png"
  exit
}
save_image -area $area -resolution $resolution $out_dir/placed.png
puts "pictures: wrote $out_dir/placed.png"

gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
save_image -area $area -resolution $resolution $out_dir/density.png
puts "pictures: wrote $out_dir/density.png"
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Show the capture register fences and their members on their own
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] { gui::highlight_inst [$inst getName] 0 }
}
save_image -area $area -resolution $resolution $out_dir/fences.png
puts "pictures: wrote $out_dir/fences.png"
