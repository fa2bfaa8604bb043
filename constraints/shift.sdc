# CLOCKS
# The tester runs both clocks from one 100 MHz source while shifting.
create_clock -name clk -period 10000 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The SoC may deliver the two clock pins up to 30 ps apart either way
# (integration notes), so paths between the clocks carry that on top.
set_clock_uncertainty -setup 65 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 65 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 38 -from [get_clocks axi_clk] -to [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift holds scan_en and test_mode high, so the chains move and no macro is enabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is typical only, so its delays and its setup and hold
# checks carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_2048x39]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# SCAN CHAINS
# Chains 0 to 14 shift on clk and chain 15 on axi_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 2500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[15]}]

# FUNCTIONAL PORTS
# The outside delays do not change with the clock, so the functional budgets stay.
set_input_delay {*}$core -max 530 [get_ports {smp_data[*] smp_valid rst_n}]
set_input_delay {*}$core -min 0 [get_ports {smp_data[*] smp_valid rst_n}]
set_input_delay {*}$core -max 590 [get_ports {eq_ready llr_data[*] llr_valid}]
set_input_delay {*}$core -min 0 [get_ports {eq_ready llr_data[*] llr_valid}]
set_output_delay {*}$core -max 590 [get_ports {eq_data[*] eq_sector[*] eq_pass[*] eq_final eq_last eq_valid llr_ready}]
set_output_delay {*}$core -min 0 [get_ports {eq_data[*] eq_sector[*] eq_pass[*] eq_final eq_last eq_valid llr_ready}]

set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready axi_rst_n}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$axi -max 940 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 940 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
