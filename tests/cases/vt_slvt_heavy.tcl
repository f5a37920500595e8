# Slice with a third of its logic in SLVT

# Swap every third logic cell to its SLVT twin of the same footprint.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set swapped 0
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[incr index] % 3 == 0} {
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}
puts "vt case: $swapped cells swapped to SLVT"
write_db $::env(OUTPUT)
