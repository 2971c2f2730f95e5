# MARKHOR-HPE functional mode (test_mode 0, scan_en 0). Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# divided clock roots
# The AO22 of each clock_mux wrapper drives the tree of its domain.
set half_root [get_pins u_clock_reset.u_half_mux.u_ao22/Y]
set qtr_root [get_pins u_clock_reset.u_qtr_mux.u_ao22/Y]

# mode
# clk_scan is held low outside scan, so it is a constant here like the two enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_scan]

# clk_core
create_clock -name clk_core -period 1066.66 [get_ports clk_core]
set_clock_uncertainty -setup 32 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_half and clk_qtr
# The dividers are clocked from the clk_core port ahead of the core mux, so each
# divided clock is generated on its own mux output with clk_core as source.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 $half_root
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 $qtr_root
set_clock_uncertainty -setup 64 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]
set_clock_uncertainty -setup 128 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# clk_reg
create_clock -name clk_reg -period 20000 [get_ports clk_reg]
set_clock_uncertainty -setup 600 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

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

# west: ingress on clk_half
set west [at_mean_arrival clk_half]
set west_inputs [get_ports {ig_valid[*] ig_desc[*]}]
set_input_delay {*}$west -max 850 $west_inputs
set_input_delay {*}$west -min 0 $west_inputs
set_output_delay {*}$west -max 850 [get_ports ig_ready]
set_output_delay {*}$west -min 0 [get_ports ig_ready]

# ig_phase is launched on clk_core so that the parser samples it on the next clk_core edge.
set core [at_mean_arrival clk_core]
set_output_delay {*}$core -max 850 [get_ports ig_phase]
set_output_delay {*}$core -min 0 [get_ports ig_phase]

# east: calendar on clk_core
set east_inputs [get_ports {cal_tx_credit cal_rx_valid cal_rx_desc[*] cal_peer_up}]
set east_outputs [get_ports {cal_tx_valid cal_tx_desc[*] cal_rx_credit cal_link_up}]
set_input_delay {*}$core -max 480 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 480 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# south: register port on clk_reg
set south [at_mean_arrival clk_reg]
set south_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set south_outputs [get_ports {reg_ack reg_rdata[*] reg_error}]
set_input_delay {*}$south -max 10000 $south_inputs
set_input_delay {*}$south -min 0 $south_inputs
set_output_delay {*}$south -max 10000 $south_outputs
set_output_delay {*}$south -min 0 $south_outputs

# clk_reg crossing
# The register port crosses by a request/acknowledge handshake through sync_cell
# pairs, with address and data held until the far side has seen the strobe, so
# each direction is bounded to one clk_core period instead of being timed.
set engine_clocks [get_clocks {clk_core clk_half clk_qtr}]
set_max_delay -ignore_clock_latency 1066 -from [get_clocks clk_reg] -to $engine_clocks
set_false_path -hold -from [get_clocks clk_reg] -to $engine_clocks
set_max_delay -ignore_clock_latency 1066 -from $engine_clocks -to [get_clocks clk_reg]
set_false_path -hold -from $engine_clocks -to [get_clocks clk_reg]

# The core side captures reg_write, reg_addr and reg_wdata straight from the
# ports once it sees the synchronized request, and the manager holds them until
# reg_ack. Their bound is the manager's 10 ns plus one clk_core period.
set held_inputs [get_ports {reg_write reg_addr[*] reg_wdata[*]}]
set_max_delay -ignore_clock_latency 11066 -from $held_inputs -to $engine_clocks
set_false_path -hold -from $held_inputs -to $engine_clocks

# resets
# rst_n and rst_reg_n are asynchronous and enter only through reset_sync. They
# are given to the clock of their synchronizer so that the paths exist, and are
# then bounded to the first stage with no hold check.
set_input_delay -clock clk_core 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1066 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# scan ports
# With scan_en at 0 the chains carry no data. The ports are still timed on
# clk_core with 100 ps outside, so that no endpoint is left open.
set_input_delay {*}$core -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
