# ASAP7 platform views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# Corners by Liberty tag
array set corner_tag {slow SS fast FF typical TT}

# Standard cell files by threshold voltage (R, L, SL)
proc cell_lef {vt} {
    return $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc cell_liberty {vt corner} {
    set tag $::corner_tag($corner)
    set files {}
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend files $::liberty_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
    }
    lappend files $::liberty_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    return $files
}

# SRAM macros, typical view only
proc macro_lef {name} {
    return $::platform_dir/lef/$name.lef
}

proc macro_liberty {name} {
    return $::liberty_dir/$name.lib
}

# Read the physical views
proc read_physical_views {} {
    read_lef $::tech_lef
    foreach vt $::place_vts {
        read_lef [cell_lef $vt]
    }
    foreach macro $::macro_masters {
        read_lef [macro_lef $macro]
    }
}
