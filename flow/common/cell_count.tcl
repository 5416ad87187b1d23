# -----------------------------------------------------------------------------
# cell_count.tcl
# Cell counts of a database by kind
# -----------------------------------------------------------------------------

read_db $::env(CELLS_ODB)

# Logic counts every cell but buffers, ties and macros.
set counts [dict create total 0 logic 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    dict incr counts total
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match sg13g2_buf_* $name]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $name]} {
        dict incr counts ties
    } else {
        dict incr counts logic
        if {[string match sg13g2_*df* $name]} {
            dict incr counts flops
        }
        if {[string match sg13g2_*lgcp* $name]} {
            dict incr counts clock_gates
        }
    }
}

puts [format "%-12s %8s" Kind Cells]
dict for {kind count} $counts {
    puts [format "%-12s %8d" $kind $count]
}
