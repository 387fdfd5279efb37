# Engine taps and power grid

source flow/bfn_engine/engine.tcl
engine_open_stage build/bfn_engine/3_pins.odb

# Well taps and end caps
# 25 um between taps keeps every cell within the kit's 30 um of a tap in both wells. The rows
# were cut around the macros in the floorplan, so each row piece gets its own end caps.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell grid on M1 to M6, with M7 to M9 over the whole die
# M5 and M6 straps serve the cells of the spine and strips and end at the tiles, which block
# M1 to M6. M8 and M9 carry the supply alone and form a 10.8 um mesh, which is the level's
# supply pins. The bump pads of the sign-off configuration sit on the M9 straps, so M9 keeps its
# width and its straps' positions. Via cuts between M6 and M7 and between M8 and M9 are spaced
# wider than pdngen's default, which breaks the kit's via spacing rules there.
#
# M7 runs north-south over everything at 10.8 um, the pitch of M6 and M8. With a pair every
# 21.6 um, an output corner turn SRAM's current ran up to 11 um along the thin M6 straps to the
# nearest M7 strap and lost about 8 mV there. The added pairs take another 6% of M7, so an
# 81 um tile column keeps about 1,100 of its 1,269 M7 tracks for its 390 drops.
#
# M5 runs at 2.7 um in the spine and strips. The rails of a row reach M5 only through the via
# stacks under its straps, and with a pair every 10.8 um the cells in the weight store's pin
# channel lost 8.7 mV between M5 and their rails (1.8 mV at 5.4 um). A row piece beside a macro
# is fed from one end only as far as the first strap, and with the workload's power counted over
# its streaming frames a 5.4 um pitch left 2.07 % on VSS at such a piece (1.41 % at 2.7 um). The
# added stacks land on the same rails as the others, so they block no M4 track that was free
# before; global routing on the 5.4 um grid used 13 % of M3 and M5.
define_pdn_grid -name engine_grid -pins M9
add_pdn_stripe -grid engine_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid engine_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid engine_grid -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid engine_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid engine_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid engine_grid -layers {M1 M2}
add_pdn_connect -grid engine_grid -layers {M2 M5}
add_pdn_connect -grid engine_grid -layers {M5 M6}
add_pdn_connect -grid engine_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid engine_grid -layers {M7 M8}
add_pdn_connect -grid engine_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
# The tiles' supply pins are their M6 straps, joined here from the M7 straps above them.
define_pdn_grid -name tile_grid -macro -cells bfn_tile -halo {1.08 1.08 1.08 1.08} -voltage_domains Core
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs
# The SRAMs' supply pins are east-west M4 bars across the whole macro, 0.096 um wide. Met only
# where the core's M5 straps cross them, one or two a rail 10.8 um apart, a corner turn's SRAM
# dropped 3.15% of VDD along its bars. Each SRAM gets M5 straps of its own at a quarter of that
# pitch, joined to its bars below and to the core's M6 straps above, which brings every point of
# a bar within about 1.4 um of a via.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -halo {1.08 1.08 1.08 1.08} -voltage_domains Core
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

close_stage build/bfn_engine/4_pdn.odb
