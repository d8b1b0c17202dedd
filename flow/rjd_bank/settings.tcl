# Bank partition settings by stage

# Synthesis
set clock_period_ps 889
set hardened_blocks {}

# Floorplan
# The SRAMs' top edges stand this far below the pin edge, so that pins above
# them can turn onto M2 and M4.
set utilization 0.54
set core_margin 1.08
set sram_setback 5.94
set macro_halo 2.0

# Routing layers
set bottom_layer M2
set top_layer M5

# Global routing capacity held back a layer
# At 0.3 on every layer, global routing overflowed by about 500 along the pin
# edge and down the inner side of the east SRAM. With 0.2 on M2 the route
# after timing repair still overflowed by 6 at the corner of that SRAM.
set layer_adjustments {M2 0.15 M3 0.15 M4 0.15 M5 0.1}

# Power grid
# M5 straps are the partition's supply pins, where the top's M8/M9 mesh lands later.
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 5.376

# The straps are centred in the core, so the outermost pairs lie wholly over
# the SRAMs, which stand flush with the core's sides. An even number of pairs
# leaves the centre of the pin edge, where clk comes in, free of straps.
proc strap_offset {core_width} {
    set pair [expr {2 * $::strap_width + $::strap_spacing}]
    set count [expr {int(($core_width - $pair) / $::strap_pitch) + 1}]
    set count [expr {$count - $count % 2}]
    set offset [expr {($core_width - $pair - ($count - 1) * $::strap_pitch) / 2}]
    return [expr {round($offset / 0.048) * 0.048}]
}

# Placement
set place_density 0.75

# Scan
# The sign-off modes hold scan_en by case analysis, and the flow leaves it free.
set scan_chains 4
set flow_free_inputs {scan_en}

# Clock tree
# The tree builder would give the SRAMs a tree of their own. They are hung on
# the register tree after it is built instead, so that their clock follows the
# flops' at every corner.
set register_tree_macros {fakeram_256x128}
