# Sizes of the engine's clock drivers
# Each list starts with a clock gate or buffer that the tree may leave on register clock pins
# and follows with the larger sizes that may replace it, in order. The LVT sizes alone are
# offered, since the flow's cells are LVT; the RVT ICGx1 is the clock gate wrapper's own cell.
set clock_driver_families {
    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
}

# The larger sizes of a clock driver's cell, smallest first, or an empty list
proc larger_clock_drivers {master} {
    foreach family $::clock_driver_families {
        if {[lindex $family 0] eq $master} {
            return [lrange $family 1 end]
        }
    }
    return {}
}
