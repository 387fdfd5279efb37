# Engine top, scan shift mode

# Core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Fabric clock at the shift rate
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Test mode is high for the whole shift, which hands both resets to the tester past the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high for the whole shift. It is held at 1 on the scan flops, which then select SI,
# and at 0 on the clock gates: an ICG whose SE is held at 1 passes no rising clock edge in OpenSTA,
# which would leave every register behind it unclocked. Held at 0, the gate passes the clock on the
# same arc, and its functional enable is timed as well. scan_en then reaches no timed pin, as in
# the shift, where it moves only between shifts.
set scan_flop_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set clock_gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
# SE of every scan flop: held at 1, as in the shift
if {[llength $scan_flop_enables]} {
    set_case_analysis 1 $scan_flop_enables
}
# SE of every clock gate: held at 0, so that the gate passes the clock to its registers
set_case_analysis 0 $clock_gate_enables
# The tester holds the core reset inactive while the chains shift.
set_case_analysis 1 [get_ports core_rst_n]
# The tester holds the fabric reset inactive while the chains shift.
set_case_analysis 1 [get_ports fabric_rst_n]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays take 10 % either way.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Every port, 40 % of the shift period outside
set core_inputs [get_ports {beam_tdata[*] beam_tvalid beam_tlast feed_tready[*] core_rst_n test_mode scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {beam_tready feed_tdata[*] feed_tvalid[*] feed_tlast[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
    fabric_rst_n scan_in[9]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[9]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Crossings between the clocks
# No phase relation between the two shift clocks is assumed, so the functional crossings keep
# the bound that they have in the functional mode.

# Core to fabric: settle within one core period, whatever the phase of the two clocks
set_max_delay 1000 -from [get_clocks core_clk] -to [get_clocks fabric_clk] -ignore_clock_latency
# Fabric to core: settle within one core period, whatever the phase of the two clocks
set_max_delay 1000 -from [get_clocks fabric_clk] -to [get_clocks core_clk] -ignore_clock_latency
# Core to fabric: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Fabric to core: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
