# Box list for the layout picture

proc write_boxes {file_name} {
    set block [ord::get_db_block]
    set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
    set fh [open $file_name w]
    set emit {{fh kind box scale} {
        puts $fh [format "%s %.3f %.3f %.3f %.3f" $kind \
            [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
            [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
    }}
    apply $emit $fh die [$block getDieArea] $scale
    foreach blockage [$block getBlockages] {
        apply $emit $fh blockage [$blockage getBBox] $scale
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        if {[$master isBlock]} {
            set kind macro
        } elseif {[$master getType] ne "CORE"} {
            set kind tap
        } elseif {[$master isSequential]} {
            set kind flop
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            set kind buffer
        } else {
            set kind logic
        }
        apply $emit $fh $kind [$inst getBBox] $scale
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                apply $emit $fh pin $box $scale
            }
        }
    }
    close $fh
}
