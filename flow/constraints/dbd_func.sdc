source /opt/signoff/sdc.tcl

# CLOCKS
# clk_reg is clk_core divided by two at the source, so both are timed
# together with rising edges aligned.
create_clock -name clk_core -period 941 -waveform {0 470.5} [get_ports clk_core]
create_clock -name clk_reg -period 1882 -waveform {0 941} [get_ports clk_reg]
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
# Functional mode: scan shift is off and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT GROUPS
set clock_inputs [get_ports {clk_core clk_reg}]
set reset_inputs [get_ports {rst_core_n rst_reg_n}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set cir_inputs [get_ports cir_*]
set vrd_outputs [get_ports vrd_*]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]

# DRIVERS AND LOADS
# These come ahead of the port delays, which time the clock tree once built.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $reset_inputs $test_inputs $cir_inputs $axi_inputs]
set_load 4 [concat $clock_inputs $reset_inputs $test_inputs $scan_outputs $cir_inputs $vrd_outputs]
set_load 8 [concat $axi_inputs $axi_outputs]

# CIR STREAM AND VERDICTS
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 380 $cir_inputs
set_input_delay {*}$outside -min 0 $cir_inputs
set_output_delay {*}$outside -max 420 $vrd_outputs
set_output_delay {*}$outside -min 0 $vrd_outputs

# SCAN PORTS
# The scan inputs reach only scan pins that scan_en deselects here, so they
# are held at 0 like the unused tester pins. test_mode holds scan_out at 0,
# and half a core period keeps that output timed.
set_case_analysis 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 470 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# REGISTER PORT
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 1030 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1030 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# RESETS
# Each reset input is asynchronous and feeds only the first stage of its own
# two-flop synchronizer. The input delay gives it an arrival and the bound
# keeps the wire within one period of that clock. Hold is not checked
# because the synchronizer absorbs any arrival.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside 0 [get_ports rst_core_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside 0 [get_ports rst_reg_n]
set_max_delay 1882 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
