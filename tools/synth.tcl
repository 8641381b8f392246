# Synthesis of the engine

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_views $::env(SRAM_VIEWS)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the slow kit view first, since it sets the units, and the SRAMs last
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $sram_views/sky130_sram_1kbyte_1rw1r_32x256_8.lib

# Read wires of the process rather than a wire load model
read_lef $::env(TECH_LEF)
read_lef $kit/lef/sky130_fd_sc_hd.lef

# Bar cells that the layout cannot use, and the scan flops, which are swapped in after the floorplan
set_dont_use {*__probe_p_* *__probec_p_* *__lpflow_* *__sdf* *__sedf* *__dlclkp_* *__udp_*}

# Keep every register by name and polarity, so that equivalence and scan see the source's registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(RTL_FILES)

# Keep the instantiated clock gates and reset bypass multiplexers
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2i*"]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Write the inner stages, which guide the equivalence checker
synthesize -stages $out_dir/stages

report_cell_usage -flat > $out_dir/ofe_cells.rpt
report_design_area >> $out_dir/ofe_cells.rpt
report_results > $out_dir/ofe_timing.rpt
write_netlist $out_dir/ofe.v
puts "synthesis: wrote $out_dir/ofe.v"
