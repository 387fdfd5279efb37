# Matrix tile, functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Scan enable is low in functional mode, so the shift paths into SI and the clock gates' SE are not timed here.
set_case_analysis 0 [get_ports scan_en]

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

# Partial-sum chain, west and east edges
# One 1000 ps cycle runs from psum_q of the west tile to psum_q of this tile:
#   250 ps  clock to output of psum_q and the output buffer at the east pin (west tile)
#    10 ps  the 12 um channel between the tiles
#   740 ps  input buffer, the wire across this tile and the 22-bit adders, setup included
# psum_in is given the first two parts and psum_out the last two. The two delays add up to
# the period plus one channel, so a tile that meets both also meets the path between two
# abutted copies. Uncertainty is taken on each side, which leaves 30 ps in hand.
#
# The minimum delays are budgeted from the same launch. At FF the west tile's psum_q reaches its
# psum_out pin at the earliest 42 ps after the tile's reference arrival (clock to QN, an
# inverter and the output buffer; first-pass tile, psum_q[0]). The engine's clock tree holds
# the clock pins of two neighbouring tiles within 15 ps of each other at FF, so psum_in changes
# at the earliest 42 - 15 = 27 ps after this tile's reference arrival; 25 ps is budgeted. The
# west tile must then keep its side: psum_out may change no earlier than 25 + 15 = 40 ps after
# its reference arrival, which with the 10 ps hold uncertainty is a minimum output delay of
# -30 ps. A tile that meets both minimum delays meets hold between two abutted copies.
set_input_delay {*}$core -max 260 [get_ports {psum_in[*]}]
set_input_delay {*}$core -min 25 [get_ports {psum_in[*]}]
set_output_delay {*}$core -max 750 [get_ports {psum_out[*]}]
set_output_delay {*}$core -min -30 [get_ports {psum_out[*]}]

# Spine buses, south edge
# The spine registers stand in the strip next to the south pins. 400 ps covers their clock
# to output and the drop to the tile pin, and leaves 570 ps inside for the input buffer and
# the operand slice beside the pins.
# The minimum delay is budgeted from the spine's skew and weight registers that launch these
# buses: an SDFHx1's clock to QN is 28 ps at FF, and the engine's clock tree holds the strip
# registers beside a tile within 15 ps of the tile's reference arrival at FF (the strip's local
# trees are built to the tile's insertion delay), so the buses change no earlier than
# 28 - 15 = 13 ps after it; 10 ps is budgeted. The engine's hold repair covers any shortfall on
# its side of the pins, and the flat timing shows the margin across the pins.
set spine_inputs [get_ports {beam_in[*] weight_in[*] weight_load run_enable}]
set_input_delay {*}$core -max 400 $spine_inputs
set_input_delay {*}$core -min 10 $spine_inputs

# Scan ports, south edge
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$core -max 400 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 400 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
