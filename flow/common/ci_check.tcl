# -----------------------------------------------------------------------------
# ci_check.tcl
# CI rules on a placed database in one mode
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set mode     $::env(CI_MODE)
set settings [read_settings $::env(CI_SETTINGS)]
set failures 0

proc failure {text} {
    global failures mode
    incr failures
    puts "CI FAIL $mode: $text"
}

# ===== Design =================================================================

define_corners {*}[dict get $settings CORNERS]
foreach corner [dict get $settings CORNERS] {
    foreach library [dict get $settings [string toupper $corner]_LIB_FILES] {
        read_liberty -corner $corner $library
    }
}
read_db $::env(CI_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===== Constraints ============================================================

# The SDC is read as sign-off reads it in this mode, with its case analysis.
# Every warning while reading it is a constraint that matched nothing.
set ::env(SIGNOFF_MODE) $mode
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(CI_SDC)} read_error]
set messages [sta::redirect_string_end]
if {$read_failed} {
    failure "constraint: $read_error"
}
puts $messages
foreach line [split $messages \n] {
    if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
        failure "constraint: [string trim $line]"
    }
}

# Unconstrained endpoints, unclocked registers, loops and missing delays
sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
puts $messages
set lines [split [string trim $messages] \n]
if {[llength $lines] > 0 && [string trim [lindex $lines 0]] ne ""} {
    failure "check_setup: [lindex $lines 0] ([expr {[llength $lines] - 1}] items listed above)"
}

# ===== Macros =================================================================

set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
        failure "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        failure "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        failure "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            failure "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name $box]
}
if {[llength $boxes] == 0} {
    failure "no macro found"
}

# ===== Supplies ===============================================================

# Every supply pin of every instance is on a supply net.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 10} {
                failure "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}

# Grid shapes and macro supply pins reach the supply pins. Standard cells are
# judged on their rails once legalized, so this runs as at the floorplan.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
        failure "supply net [$net getName] is not connected: $message"
    }
}

# ===== Verdict ================================================================

if {$failures} {
    puts "CI FAIL $mode: $failures failures in [file tail $::env(CI_ODB)]"
} else {
    puts "CI PASS $mode: [file tail $::env(CI_ODB)]"
}
