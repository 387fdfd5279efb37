# Matrix tile, scan shift mode

# Core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Scan enable is high for the whole shift but is left free here. An ICG whose SE is held at 1 passes
# no rising clock edge in OpenSTA, which would leave every register behind a clock gate unclocked, so
# both the SI and the D input of each scan flop are timed at the shift rate instead.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every port, 40 % of the shift period outside
# The minimum delays on the partial sums and the spine buses are those of functional mode,
# since the same registers launch them in both modes.
set data_inputs [get_ports {psum_in[*] beam_in[*] weight_in[*] weight_load run_enable scan_en scan_in}]
set_input_delay {*}$core -max 4000 $data_inputs
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 25 [get_ports {psum_in[*]}]
set_input_delay {*}$core -min 10 [get_ports {beam_in[*] weight_in[*] weight_load run_enable}]
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [get_ports scan_out]
set_output_delay {*}$core -min -30 [get_ports {psum_out[*]}]
