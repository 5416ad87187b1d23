# -----------------------------------------------------------------------------
# read_data.tcl
# Read data registers fixed at the SRAM pins
# -----------------------------------------------------------------------------

# The macro placer stops on a fixed standard cell, so this runs after it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set halo  $::env(PART_MACRO_HALO)

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend srams $inst
    }
}

# Read data leaves an SRAM 7.4 to 7.6 ns after the clock at the slow corner.
# Each flop that takes an A_DOUT pin is therefore fixed in the first row past
# the halo, centred on its pin. The pins are 17.68 um apart and the flops
# 16.8 um wide, so one row holds them all.
set gap [expr {round($halo * $dbu)}]
set row_step [$site getHeight]
foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set row_y [expr {[$core yMin] + (([$box yMin] - $gap - [$core yMin]) / $row_step - 1) * $row_step}]
    } else {
        set row_y [expr {[$core yMin] + int(ceil(double([$box yMax] + $gap - [$core yMin]) / $row_step)) * $row_step}]
    }
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $row_y} {
            set row_orient [$row getOrient]
        }
    }

    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] valid pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {![$load isInputSignal] || ![string match sg13g2_*df* [[$flop getMaster] getName]]} {
                continue
            }
            set width [[$flop getMaster] getWidth]
            set x [expr {[$core xMin] + round(($pin_x - $width / 2.0 - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
            $flop setOrient $row_orient
            $flop setLocation $x $row_y
            $flop setPlacementStatus FIRM
            incr count
        }
    }
    puts "[$inst getName]: $count read data flops fixed at the pins"
}
