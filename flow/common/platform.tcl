# ASAP7 views and cell choices

if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set platform_lib_dir $platform_dir/lib/NLDM

# Threshold flavours, fastest last. Synthesis maps to RVT and LVT alone;
# repair may also swap cells on late paths to SLVT, which stays far under the
# specification's limit of 28% of cells.
set synthesis_vt_flavours {R L}
set vt_flavours {R L SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavours {
    expr {"$platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"}
}]
set sram_master fakeram_256x128
set sram_lef $platform_dir/lef/$sram_master.lef

# The SRAM has a typical view only; its instances get a 10% derate in the SDC.
set sram_lib $platform_lib_dir/$sram_master.lib

# Liberty of one corner (SS, TT or FF), macros last
proc corner_libs {corner {flavours {}}} {
    global platform_lib_dir vt_flavours sram_lib
    if {![llength $flavours]} {
        set flavours $vt_flavours
    }
    set files {}
    foreach vt $flavours {
        set tag [expr {$vt eq "R" ? "RVT" : $vt eq "L" ? "LVT" : "SLVT"}]
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform_lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_$date.lib.gz
        }
        lappend files $platform_lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    lappend files $sram_lib
    return $files
}

# Cells kept out of synthesis and repair. Weak cells crowd the pins. DFFHQx4,
# DFFLQx4 and DFFASRHQNx1 have no scan twin, so the swap after the floorplan
# could not keep their polarity. Scan flops come only from that swap.
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set dont_use_synthesis [concat $dont_use_common {SDF*}]
set dont_use_layout $dont_use_common

# Flops and their scan twins, by the name without the flavour suffix
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

# Cells that the flow places
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_buffer BUFx4_ASAP7_75t_R
