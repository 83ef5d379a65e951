source /opt/signoff/sdc.tcl

# CLOCKS
# Both clock ports carry the 100 MHz shift clock with rising edges aligned.
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_reg -period 10000 -waveform {0 5000} [get_ports clk_reg]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 56 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10%.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
# Shift mode: every scan flop takes its scan input, and every clock gate is
# held open through its test enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT GROUPS
set clock_inputs [get_ports {clk_core clk_reg}]
set reset_inputs [get_ports {rst_core_n rst_reg_n}]
set core_inputs [get_ports {test_mode scan_en scan_in* cir_*}]
set core_outputs [get_ports {scan_out* vrd_*}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]

# DRIVERS AND LOADS
# These come ahead of the port delays, which time the clock tree once built.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $reset_inputs $core_inputs $axi_inputs]
set_load 8 [concat $clock_inputs $reset_inputs $core_inputs $core_outputs $axi_inputs $axi_outputs]

# CORE CLOCK PORTS
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# REGISTER CLOCK PORTS
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 3000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 3000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# RESETS
# Each reset input is asynchronous and feeds only the first stage of its own
# two-flop synchronizer. The bound is the 3.0 ns tester budget plus 1.0 ns
# inside the block. Hold is not checked because the synchronizer absorbs any
# arrival.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3000 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 3000 [get_ports rst_reg_n]
set_input_delay {*}$outside -min 0 [get_ports rst_reg_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
