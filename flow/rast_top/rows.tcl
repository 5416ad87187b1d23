# -----------------------------------------------------------------------------
# rows.tcl
# Rows cut back to the macro halos and channels
# -----------------------------------------------------------------------------

# The stock cut_rows left the rows from 1,266 to 1,542 um whole across the
# FIFO SRAM and the south partitions. Their Metal1 rails then touched the
# macros' own Metal1 at the outline, an LVS fault at every crossing. Each row
# is therefore cut here wherever a macro or a hard placement blockage (the
# halos and the plain channels) lies across it, so every rail ends at least a
# halo short of a macro.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===== Blocked spans ==========================================================

set macros  {}
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        lappend blocked [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blocked [$blockage getBBox]
    }
}

# ===== Row segments ===========================================================

set min_sites 10
set removed   0
set created   0
foreach row [$block getRows] {
    set box    [$row getBBox]
    set site   [$row getSite]
    set pitch  [$site getWidth]
    set origin [$row getOrigin]
    set x0     [lindex $origin 0]

    # Spans across the row, in sites from its origin
    set spans {}
    foreach shape $blocked {
        if {[$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax] || \
            [$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]} {
            continue
        }
        set first [expr {max(0, ([$shape xMin] - $x0) / $pitch)}]
        set last  [expr {min([$row getSiteCount], ([$shape xMax] - $x0 + $pitch - 1) / $pitch)}]
        lappend spans [list $first $last]
    }
    if {[llength $spans] == 0} {
        continue
    }

    # Free segments between the spans
    set segments {}
    set start 0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span first last
        if {$first > $start} {
            lappend segments [list $start $first]
        }
        set start [expr {max($start, $last)}]
    }
    if {$start < [$row getSiteCount]} {
        lappend segments [list $start [$row getSiteCount]]
    }

    set name      [$row getName]
    set y         [lindex $origin 1]
    set orient    [$row getOrient]
    set direction [$row getDirection]
    set spacing   [$row getSpacing]
    odb::dbRow_destroy $row
    incr removed
    set index 0
    foreach segment $segments {
        lassign $segment first last
        if {$last - $first < $min_sites} {
            continue
        }
        odb::dbRow_create $block ${name}_$index $site [expr {$x0 + $first * $pitch}] $y \
            $orient $direction [expr {$last - $first}] $spacing
        incr index
        incr created
    }
}
puts "Rows cut: $removed rows replaced by $created segments"

# ===== Check ==================================================================

foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set macro [$inst getBBox]
        if {[$macro xMax] > [$box xMin] && [$macro xMin] < [$box xMax] && \
            [$macro yMax] > [$box yMin] && [$macro yMin] < [$box yMax]} {
            error "Row [$row getName] still crosses [$inst getName]"
        }
    }
}
