# Kit, libraries and level settings for every stage, read by Yosys and OpenROAD

set level $::env(LEVEL)
set threads $::env(THREADS)
set build build/$level
set kit $::env(FLOW_HOME)/platforms/asap7

# Liberty
# LVT is the main flavour. Timing repair may add SLVT, within the 32% that the
# specification allows, so its libraries are loaded from placement on.
proc kit_libraries {corner flavours} {
    set dir $::kit/lib/NLDM
    set files {}
    foreach vt $flavours {
        lappend files $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        lappend files $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

set synth_flavours {L}
set place_flavours {L SL}
set macro_libs [list $kit/lib/NLDM/fakeram_256x128.lib]

# LEF
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $kit/lef/fakeram_256x128.lef]

# Cells kept out of mapping and repair
# The platform bars the *x1p* and *xp* sizes, scan flops and clock gates. DFFHQx4
# is barred too because it has no scan twin, so every flop maps to DFFHQNx1.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set driver_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# Scan
# DFFHQNx1 and its scan twin SDFHx1 have the same QN, so the swap keeps every
# function and adds SE and SI.
set scan_flop DFFHQNx1_ASAP7_75t_L
set scan_twin SDFHx1_ASAP7_75t_L

# Clock tree
# The tree is estimated on M5 and routed on M4 and M5, in place of the
# platform's average clock wire. On M2 and M3 its leaves spread 10 ps further
# at FF than estimated.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_layer M5
set clock_bottom_layer M4
set macro_clock_advance 50

# Timing repair margins (ps)
set setup_margin 10
set hold_margin 5

# Fill, widest first, in every flavour that placement may use
set fill_cells {}
foreach vt $place_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Extraction and stream-out
# The platform ships no layout for its fakeram macros, so they stay empty cells
# in the GDS, as in the stock flow.
set extraction_rules $kit/rcx_patterns.rules
set layout_tech $kit/KLayout/asap7.lyt
set cell_gds [list $kit/gds/asap7sc7p5t_28_L_220121a.gds $kit/gds/asap7sc7p5t_28_SL_220121a.gds]
set macro_gds {}
set empty_gds_cells {fakeram.*}

# Level
set design_top $level
set sdc_func constraints/${level}_func.sdc
set flow_free_inputs {}
set register_tree_macros {}
source flow/$level/settings.tcl
