# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# corner names as the kit's Liberty files end
set corner_tag [dict create slow SS typical TT fast FF]

proc cell_lefs {vts} {
    global platform_dir
    set files {}
    foreach vt $vts {
        lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    return $files
}

proc macro_lefs {masters} {
    global platform_dir
    set files {}
    foreach master $masters {
        lappend files $platform_dir/lef/$master.lef
    }
    return $files
}

# Return the standard cell Liberty files of one corner. The kit ships most of
# them compressed, and yosys reads no gzip, so they are unpacked once into the
# build cache. A file is renamed into place only when it is complete, because
# several blocks may start at the same time.
proc cell_liberty {corner vts} {
    global platform_dir corner_tag
    set cache [file normalize [expr {[info exists ::env(LIB_CACHE)] ? $::env(LIB_CACHE) : "build/lib"}]]
    file mkdir $cache
    set tag [dict get $corner_tag $corner]
    set files {}
    foreach vt $vts {
        set vtname ${vt}VT
        foreach name [list \
                asap7sc7p5t_AO_${vtname}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_INVBUF_${vtname}_${tag}_nldm_220122.lib.gz \
                asap7sc7p5t_OA_${vtname}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_SIMPLE_${vtname}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_SEQ_${vtname}_${tag}_nldm_220123.lib] {
            set source $platform_dir/lib/NLDM/$name
            if {![file exists $source]} {
                error "missing Liberty file $source"
            }
            if {[file extension $name] ne ".gz"} {
                lappend files $source
                continue
            }
            set target $cache/[file rootname $name]
            if {![file exists $target]} {
                set partial $target.[pid]
                exec gzip -dc $source > $partial
                file rename -force $partial $target
            }
            lappend files $target
        }
    }
    return $files
}

# The fakeram views exist for the typical corner only, so every corner reads
# them and the constraints derate them by 10%.
proc macro_liberty {masters} {
    global platform_dir
    set files {}
    foreach master $masters {
        lappend files $platform_dir/lib/NLDM/$master.lib
    }
    return $files
}
