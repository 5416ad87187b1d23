# -----------------------------------------------------------------------------
# post_cts.tcl
# Clock fanout split, then repair on the built tree
# -----------------------------------------------------------------------------

# ===== Clock fanout ===========================================================

# The tree builder gave the roots of the west partitions' spine data trees
# 16 branches, against the Liberty fanout limit of 8. The loads of every clock
# net over the limit are split by position into groups of at most 8, each
# behind a buffer of the tree's own size, so that every branch of the net
# gains the same stage.
set block        [ord::get_db_block]
set max_fanout   8
set clock_buffer sg13g2_buf_16
set split        0

foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
    }
    set count [llength $loads]
    if {$count <= $max_fanout} {
        continue
    }

    set groups [expr {($count + $max_fanout - 1) / $max_fanout}]
    set size   [expr {($count + $groups - 1) / $groups}]
    set loads  [lsort -integer -index 0 $loads]
    set net_name [$net getName]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x 0
        set y 0
        set pins {}
        foreach member $members {
            lassign $member load_x load_y iterm
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set location [list [ord::dbu_to_microns [expr {$x / [llength $members]}]] \
                           [ord::dbu_to_microns [expr {$y / [llength $members]}]]]
        insert_buffer -load_pins $pins -buffer_cell $clock_buffer -location $location \
            -buffer_name clksplit_${split}_$group -net_name clksplit_net_${split}_$group
    }
    puts "Clock net $net_name: $count loads split into $groups groups"
    incr split
}

# New nets take the clock type, so that later stages treat them as clock nets.
foreach net [$block getNets] {
    if {[string match clksplit_net_* [$net getName]]} {
        $net setSigType CLOCK
    }
}

# ===== Repair =================================================================

source [file join $::env(PROJECT_ROOT) flow common post_cts.tcl]
