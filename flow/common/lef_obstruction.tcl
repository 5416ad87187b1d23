# -----------------------------------------------------------------------------
# lef_obstruction.tcl
# Abstract obstructions cut clear of the block's pins
# -----------------------------------------------------------------------------

# write_abstract_lef obstructs each routing layer over the whole die, pins
# included, so a chip router that honours the obstruction cannot reach a pin.
# This rewrites the OBS section of the LEF: on the layers in LEF_SHAPE_LAYERS
# the obstruction is the block's own metal, elsewhere it stays the die-wide
# rectangle, and on every layer each pin shape is cut out of it.

read_db $::env(LEF_ODB)
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set lef_path     $::env(LEF_FILE)
set shape_layers $::env(LEF_SHAPE_LAYERS)

# ===== Rectangles =============================================================

# Every rectangle of a list minus one rectangle, as up to four pieces each
proc subtract {rects cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set pieces {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend pieces $rect
            continue
        }
        if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
        if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
        set low  [expr {max($y0, $cy0)}]
        set high [expr {min($y1, $cy1)}]
        if {$cx0 > $x0} { lappend pieces [list $x0 $low $cx0 $high] }
        if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
    }
    return $pieces
}

proc microns {value} {
    set text [format %.3f [expr {double($value) / $::dbu}]]
    return [string trimright [string trimright $text 0] .]
}

# ===== Pin shapes =============================================================

set pin_shapes [dict create]
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            dict lappend pin_shapes [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# ===== Metal on the shape layers ==============================================

# The grid's straps and the metal of its vias. Signal routing ends below
# these layers (MAX_ROUTING_LAYER), so special wires hold all their metal.
# Via metal inside a strap adds nothing and is left out.
set straps [dict create]
set vias   [dict create]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [$box getTechLayer]
                if {[$layer getName] in $shape_layers} {
                    dict lappend straps [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] dx dy
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in $shape_layers} {
                    dict lappend vias [$layer getName] [list [expr {[$shape xMin] + $dx}] \
                        [expr {[$shape yMin] + $dy}] [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}]]
                }
            }
        }
    }
}

set metal [dict create]
foreach layer $shape_layers {
    if {![dict exists $straps $layer]} {
        error "No metal of the block found on $layer"
    }
    set rects [dict get $straps $layer]
    if {[dict exists $vias $layer]} {
        foreach shape [dict get $vias $layer] {
            lassign $shape x0 y0 x1 y1
            set inside 0
            foreach strap [dict get $straps $layer] {
                lassign $strap sx0 sy0 sx1 sy1
                if {$x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend rects $shape
            }
        }
    }
    dict set metal $layer $rects
}

# ===== LEF ====================================================================

set handle [open $lef_path]
set lines  [split [read -nonewline $handle] "\n"]
close $handle

set start [lsearch -exact $lines "  OBS"]
set end   [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
    error "No OBS section in $lef_path"
}

# Obstruction per layer as written, in database units
set obstruction [dict create]
set layers {}
foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend layers $layer
        dict set obstruction $layer {}
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        set rect {}
        foreach value [list $x0 $y0 $x1 $y1] {
            lappend rect [expr {round($value * $dbu)}]
        }
        dict lappend obstruction $layer $rect
    } else {
        error "Unread line in the OBS section of $lef_path: $line"
    }
}

set section [list "  OBS"]
set cuts 0
foreach layer $layers {
    if {$layer in $shape_layers} {
        set rects [dict get $metal $layer]
    } else {
        set rects [dict get $obstruction $layer]
    }
    if {[dict exists $pin_shapes $layer]} {
        foreach shape [dict get $pin_shapes $layer] {
            set rects [subtract $rects $shape]
            incr cuts
        }
    }
    lappend section "    LAYER $layer ;"
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        lappend section "     RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
    }
    puts [format "%-10s %6d obstruction rectangles" $layer [llength $rects]]
}
lappend section "  END"

set handle [open $lef_path w]
puts $handle [join [concat [lrange $lines 0 [expr {$start - 1}]] $section [lrange $lines [expr {$end + 1}] end]] "\n"]
close $handle
puts "Obstructions of $lef_path cut around $cuts pin shapes"
