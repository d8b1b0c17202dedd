# Top level settings by stage

# Synthesis
set clock_period_ps 889
set hardened_blocks {rjd_bank}

# Bank views
# Synthesis takes the bank from its RTL as a black box, so its abstract and
# Liberty models are read in the OpenROAD stages only. The routed views from
# the bank flow are used once they exist. Until then the top reads early views
# written from the bank's global-routed database (make bank-views-early).
set bank_lef build/rjd_bank/views/rjd_bank.lef
set bank_views build/rjd_bank/views
if {![file exists $bank_views/rjd_bank_slow.lib]} {
    set bank_views build/rjd_top/bank_views
}
set corner_macro_libs {}
foreach {corner name} {SS slow FF fast TT typical} {
    if {[file exists $bank_views/rjd_bank_$name.lib]} {
        dict set corner_macro_libs $corner $bank_views/rjd_bank_$name.lib
    }
}

# Slow clock buffers
# The post-route stage's bank clock balance may take a bank branch's buffer to
# RVT, the kit's slowest flavour, on the same footprint, so that no wire
# changes. On the third pass the east banks were clocked 31 ps early at SS
# with every branch buffer in LVT already. A BUFx12f driving 46 fF from a
# 40 ps edge takes 12.7 ps longer in RVT than in LVT at SS and 5.6 ps longer
# at FF (the kit's Liberty), so it also narrows the banks' spread between the
# corners. The RVT buffers' Liberty is read at every corner, and RVT is kept
# out of mapping and repair.
set clock_slow_flavour R
lappend cell_lefs $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
lappend cell_gds $kit/gds/asap7sc7p5t_28_R_220121a.gds
lappend dont_use *_ASAP7_75t_R
set clock_slow_libs {}
foreach corner {SS FF TT} {
    dict set clock_slow_libs $corner [lsearch -inline [kit_libraries $corner $clock_slow_flavour] *_INVBUF_*]
    dict lappend corner_macro_libs $corner [dict get $clock_slow_libs $corner]
}

if {[info commands yosys] eq ""} {
    if {![file exists $bank_lef]} {
        error "the top needs the bank abstract $bank_lef"
    }
    lappend macro_lefs $bank_lef
}

# Floorplan
# Channels between neighbouring banks hold no logic, only the through-bus
# stages in the band above them. Horizontal trunks in the band take M4 and M6,
# of whose tracks 70% are left after power vias and pin access.
set channel_width 10.0
set channel_limit 12.0
set band_layers {M4 M6}
set band_track_use 0.7
set macro_halo 2.16

# Pins
# Engine pins sit one every 64 nm along the south edge, alternately on M5 and
# M7, so that each layer keeps at least one free track between two pins.
set pin_step 0.064

# Routing layers
set bottom_layer M2
set top_layer M7
set layer_adjustments {M2 0.3 M3 0.3 M4 0.3 M5 0.3 M6 0.3 M7 0.3}

# Power grid
# M5 straps over the top's own rows at the bank's width, spacing and pitch,
# and an M8 and M9 mesh over the whole die. At twice the bank's pitch the
# spine's junction with the band dropped 2.95% on VDD.
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 5.376
set strap_offset [expr {($strap_pitch - $strap_width - $strap_spacing) / 2}]
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 10.8

# Placement
# The mesh and the rails would hide the cells in the picture.
set place_density 0.55
set picture_hidden {Nets/Power Nets/Ground}

# Scan
# All chains but the last run through the eight banks and then the top's clk
# flops, and the last takes the top's axi_clk flops.
set scan_chains 5
set flow_free_inputs {scan_en}

# The common re-stitch after the tree would cut the bank segments out of
# chains 0 to 3, so the top keeps its placement order and the shift paths get
# hold buffers instead.
set scan_restitch 0

# The reset synchronizers' flops have an asynchronous clear and no scan twin,
# so they stay out of the chains.
set scan_exempt {u_core_reset_sync.* u_axi_reset_sync.*}
