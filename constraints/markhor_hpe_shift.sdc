# MARKHOR-HPE scan shift mode (test_mode 1, scan_en 1). Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# mode
# The tester holds test_mode and scan_en at 1 for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# clk_scan
# The four clock muxes select clk_scan, so it drives every tree.
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# clk_core
# The dividers stay on the clk_core port ahead of the muxes and are not scanned.
create_clock -name clk_core -period 1066.66 [get_ports clk_core]
set_clock_uncertainty -setup 32 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they get 10% either way.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# ports
# During shift the tester drives and samples every port on clk_scan, with a
# fifth of the period outside the block.
set tester [at_mean_arrival clk_scan]
set shift_inputs [get_ports {scan_in[*] ig_valid[*] ig_desc[*] cal_tx_credit cal_rx_valid cal_rx_desc[*] cal_peer_up reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$tester -max 2000 $shift_inputs
set_input_delay {*}$tester -min 0 $shift_inputs
set_output_delay {*}$tester -max 2000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# divider
# The divider flops run on clk_core ahead of the scan muxes. During shift they
# take the phase counter's next state from registers that now shift on
# clk_scan, and their outputs stop at the muxes, so that one direction carries
# no shift data and is only bounded to one clk_core period.
set_max_delay -ignore_clock_latency 1066 -from [get_clocks clk_scan] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_core]

# resets
# The resets are asynchronous and enter only through reset_sync.
set_max_delay -ignore_clock_latency 1066 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
