# Functional mode

# Clocks
create_clock -name clk -period 10 [get_ports clk]
create_clock -name axil_clk -period 20 [get_ports axil_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the scan controls at their functional values. The flow sets
# OFE_SCAN_FREE to leave them open, so that shift paths also get hold repair.
if {![info exists ::env(OFE_SCAN_FREE)]} {
  # Functional mode runs with the reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode never shifts, and the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads. The clock report and the clock tree's delay sizing set
# ofe_clock_from_pin, which leaves the clock ports undriven, so that insertion
# delay counts from the edge at the block's pin, where the neighbours' trees
# hand over and the hand-off views measure it.
if {[info exists ::ofe_clock_from_pin]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets.
# The flow reads views without that limit, and this design-wide limit holds those pins instead.
set_max_transition 1.0 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# West streams
set west_inputs [get_ports {s_cur_tdata* s_cur_tvalid s_cur_tlast s_cur_tuser s_prv_tdata* s_prv_tvalid s_prv_tlast s_prv_tuser}]
set west_outputs [get_ports {s_cur_tready s_prv_tready}]
set_input_delay {*}$clk_outside -max 4.0 $west_inputs
set_input_delay {*}$clk_outside -min 0.0 $west_inputs
set_output_delay {*}$clk_outside -max 4.0 $west_outputs
set_output_delay {*}$clk_outside -min 0.0 $west_outputs

# East stream
set east_inputs [get_ports m_flow_tready]
set east_outputs [get_ports {m_flow_tdata* m_flow_tvalid m_flow_tlast m_flow_tuser*}]
set_input_delay {*}$clk_outside -max 4.5 $east_inputs
set_input_delay {*}$clk_outside -min 0.0 $east_inputs
set_output_delay {*}$clk_outside -max 4.5 $east_outputs
set_output_delay {*}$clk_outside -min 0.0 $east_outputs

# AXI4-Lite and interrupt
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$axil_outside -max 10.0 $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 10.0 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# Scan ports
set_input_delay {*}$clk_outside -max 4.0 [get_ports {scan_in* test_mode scan_en}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in* test_mode scan_en}]
set_output_delay {*}$clk_outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports scan_out*]

# Resets
# Reset ports are asynchronous to both clocks and pass a two-flop synchronizer,
# so they keep only a bound on their wires to the first stage
set_max_delay 10 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
# Hold has no meaning for an asynchronous arrival
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
