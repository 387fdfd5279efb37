# Engine top, functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Test mode is tied low in functional use, so the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is tied low in functional use, so the shift paths into SI and the test enables of
# the clock gates are not timed here.
set_case_analysis 0 [get_ports scan_en]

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

# Beam input, west edge
set beam_inputs [get_ports {beam_tdata[*] beam_tvalid beam_tlast}]
set_input_delay {*}$core -max 450 $beam_inputs
set_input_delay {*}$core -min 0 $beam_inputs
set_output_delay {*}$core -max 450 [get_ports beam_tready]
set_output_delay {*}$core -min 0 [get_ports beam_tready]

# Feeder-link ports, east edge
set feed_outputs [get_ports {feed_tdata[*] feed_tvalid[*] feed_tlast[*]}]
set_input_delay {*}$core -max 650 [get_ports {feed_tready[*]}]
set_input_delay {*}$core -min 0 [get_ports {feed_tready[*]}]
set_output_delay {*}$core -max 650 $feed_outputs
set_output_delay {*}$core -min 0 $feed_outputs

# AHB-Lite slave, north edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Resets
# core_rst_n is asynchronous and bounded by its own set_max_delay below, which ignores clock
# latency. Its delay counts from the clock edge without a reference pin, since a reference pin
# would add the tree's latency to the arrival and not to the bound.
set_input_delay -clock core_clk -max 500 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
# fabric_rst_n is the AHB-Lite HRESETn and has the bus's budget.
set_input_delay {*}$fabric -max 1000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# Test and scan ports
# The test inputs reach both domains, so they carry a delay against each clock.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 500 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_input_delay {*}$fabric -max 500 $test_inputs -add_delay
set_input_delay {*}$fabric -min 0 $test_inputs -add_delay
# Chains 0 to 8 shift in the core domain and chain 9 in the fabric domain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 500 [get_ports {scan_in[9]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[9]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[9]}]

# Crossings between the clocks
# The register bus crossing is a four-phase handshake: the request and response words stay in
# their registers while the synchronized handshake level that qualifies them is stable, and the
# handshake and reset levels cross through two-flop synchronizers. A path from one clock to the
# other therefore has to settle within one core period and has no hold relation.

# Core to fabric: settle within one core period, whatever the phase of the two clocks
set_max_delay 1000 -from [get_clocks core_clk] -to [get_clocks fabric_clk] -ignore_clock_latency
# Fabric to core: settle within one core period, whatever the phase of the two clocks
set_max_delay 1000 -from [get_clocks fabric_clk] -to [get_clocks core_clk] -ignore_clock_latency
# Core to fabric: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Fabric to core: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Asynchronous core reset
# core_rst_n reaches each domain only through a two-flop synchronizer, so it is bounded to one
# core period like the other crossings.
set_max_delay 1000 -from [get_ports core_rst_n] -ignore_clock_latency
# core_rst_n is asserted and released at any time and both its edges are synchronized at every
# endpoint, so it has no hold relation.
set_false_path -hold -from [get_ports core_rst_n]
