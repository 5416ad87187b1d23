# -----------------------------------------------------------------------------
# handoff_sdc.tcl
# Hand-off SDC of one mode with resolved port delays
# -----------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow common settings.tcl]
set settings [read_settings $::env(HANDOFF_SDC_SETTINGS)]
set source   $::env(HANDOFF_SDC_SOURCE)
set target   $::env(HANDOFF_SDC_TARGET)
set corners  {slow typ fast}

# ===== Design =================================================================

# Every corner in one session, each with its own hand-off SPEF, so that one
# reference pin can be chosen for all of them. The platform's libraries go
# first, so that the cells of the others (SRAM, partition) are known as the
# macros that they are.
define_corners {*}$corners
set platform [dict get $settings PLATFORM_DIR]
foreach corner $corners {
    foreach library [dict get $settings [string toupper $corner]_LIB_FILES] {
        if {[string first $platform/ $library] == 0} {
            read_liberty -corner $corner $library
        }
    }
}
set standard_cells [lmap cell [get_lib_cells */*] { get_name $cell }]
foreach corner $corners {
    foreach library [dict get $settings [string toupper $corner]_LIB_FILES] {
        if {[string first $platform/ $library] != 0} {
            read_liberty -corner $corner $library
        }
    }
}
set macro_cells [lsort -unique [lmap cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {$name in $standard_cells} continue
    set name
}]]
read_verilog $::env(HANDOFF_SDC_NETLIST)
link_design $::env(HANDOFF_SDC_DESIGN)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SDC_SPEF)_$corner.spef
}

# ===== Constraints as signed off ==============================================

# The mode's SDC is read as sign-off reads it. Sign-off's session finds the
# macros in the LEF and leaves their clock pins out of the mean arrival. This
# session has no LEF, so the helper is given the macro cells from the Liberty.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_SDC_MODE)
set ::clock_tree_built 1
set chosen [dict create]

# Arrival of the rising clock at a pin, not inverted, per corner
proc arrivals {clock pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock]} {
        return {}
    }
    return [dict get $found $clock]
}

# Sign-off times each corner in a session of its own, where the helper takes
# the register nearest that corner's mean. No register is that one at every
# corner, and in build O of release-1.1 no pin of the top's clock network lay
# within 5 ps of it at slow and fast at once. So the budgets count from the
# pin of the clock network (register, buffer or gate) whose offset from the
# helper's register varies least over the corners, and each delay value is
# moved by the middle of that pin's offsets.
proc record_reference {clock} {
    global chosen corners
    set words [signoff_at_mean_arrival $clock]
    if {[lindex $words end-1] ne "-reference_pin"} {
        error "no reference register for $clock: $words"
    }
    lassign [::clock_arrival::measure $clock] name registers means

    # Helper's register of each corner alone
    set targets {}
    foreach corner $corners {
        set ranked {}
        dict for {pin times} $registers {
            set arrival [arrivals $name $pin]
            if {[dict exists $arrival $corner]} {
                set off [expr {abs([dict get $arrival $corner] - [dict get $means $corner])}]
                lappend ranked [list $off [get_full_name $pin] [dict get $arrival $corner]]
            }
        }
        if {![llength $ranked]} {
            error "no upright register of $name at $corner"
        }
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off register arrival
        dict set targets $corner [list $register $arrival]
    }

    # Pin of the clock network with the narrowest spread of offsets, the
    # smaller middle offset first among equals
    set ranked {}
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set arrival [arrivals $name $pin]
        set offsets {}
        foreach corner $corners {
            if {![dict exists $arrival $corner]} {
                set offsets {}
                break
            }
            lappend offsets [expr {[dict get $arrival $corner] - [lindex [dict get $targets $corner] 1]}]
        }
        if {[llength $offsets]} {
            set low  [tcl::mathfunc::min {*}$offsets]
            set high [tcl::mathfunc::max {*}$offsets]
            set middle [expr {($low + $high) / 2}]
            lappend ranked [list [expr {round(($high - $low) * 1e14)}] [expr {abs($middle)}] \
                                [get_full_name $pin] $pin $arrival $middle]
        }
    }
    if {![llength $ranked]} {
        error "no pin of the clock network of $name"
    }
    set ranked [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $ranked]]]
    lassign [lindex $ranked 0] spread distance label pin arrival middle

    set residuals {}
    foreach corner $corners {
        lassign [dict get $targets $corner] register target
        dict set residuals $corner [list \
            [format %.3f [sta::time_sta_ui [dict get $means $corner]]] \
            [format %.3f [sta::time_sta_ui $target]] \
            [format %.1f [expr {([dict get $arrival $corner] - $middle - $target) * 1e12}]] \
            [format %.1f [expr {([dict get $arrival $corner] - $middle - [dict get $means $corner]) * 1e12}]] \
            $register]
    }
    dict set chosen $clock [list $label $residuals [sta::time_sta_ui $middle]]
    return [list -clock $name -reference_pin $pin]
}

# The helper is wrapped as soon as the SDC sources it.
rename source source_file
proc source {args} {
    uplevel 1 [list source_file {*}$args]
    if {[string match *sdc.tcl [lindex $args end]] && [info commands signoff_at_mean_arrival] eq ""} {
        rename ::at_mean_arrival ::signoff_at_mean_arrival
        proc ::clock_arrival::macros {} {
            return $::macro_cells
        }
        proc ::at_mean_arrival {clock} {
            return [record_reference $clock]
        }
    }
}

set saved [pwd]
cd $::env(PROJECT_ROOT)
source $source
rename source {}
rename source_file source
cd $saved

# ===== Commands ===============================================================

# The SDC text as whole commands, each with the comment and blank lines
# above it
set channel [open $source]
set text [read $channel]
close $channel

set commands {}
set pending  {}
set above    {}
foreach line [split [string trimright $text \n] \n] {
    if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
        lappend above $line
        continue
    }
    append pending $line \n
    if {[info complete $pending]} {
        lappend commands [list $above [string trimright $pending \n]]
        set pending {}
        set above   {}
    }
}
if {$pending ne ""} {
    error "$source ends inside a command"
}

# ===== Resolved text ==========================================================

proc dedent {body} {
    set lines [split [string trim $body \n] \n]
    set indent [string length [lindex [regexp -inline {^\s*} [lindex $lines 0]] 0]]
    join [lmap line $lines { string range $line $indent end }] \n
}

# A port delay counted from a resolved reference is moved by the middle of
# its pin's offsets: an input's delay down by it, an output's up.
set shifts [dict create]
proc shifted {command shifts} {
    regexp {^\s*(\S+)} $command -> first
    set sign [dict get {set_input_delay -1 set_output_delay 1} $first]
    foreach {name shift} $shifts {
        if {[string first "\$$name" $command] < 0} {
            continue
        }
        set pattern "(\\{\\*\\}\\\$$name\\s+-(?:max|min)\\s+)(-?\[0-9.\]+)"
        if {![regexp -indices $pattern $command -> prefix value]} {
            error "no -max or -min value right after \$$name: $command"
        }
        set number [string range $command {*}$value]
        set moved  [format %.4f [expr {$number + $sign * $shift}]]
        if {$moved == $number} {
            return $command
        }
        return [string replace $command {*}$value $moved]
    }
    return $command
}

set written {}
foreach entry [concat $commands [list [list $above {}]]] {
    lassign $entry lines command
    set first ""
    regexp {^\s*(\S+)} $command -> first

    # Helper source, dropped with the ruled lines only if nothing else follows
    if {$command ne "" && $first eq "source" && [string match *sdc.tcl $command]} {
        set command {}
    }

    # Mean arrival, given as its reference register
    if {[regexp {^(\s*)set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $command -> indent name clock]} {
        if {![dict exists $chosen $clock]} {
            error "no reference recorded for $clock"
        }
        lassign [dict get $chosen $clock] pin residuals middle
        set offsets [join [dict values [dict map {corner figures} $residuals {
            format "%s %+.1f ps" $corner [lindex $figures 2]
        }]] ", "]
        set moved [format %+.1f [expr {$middle * 1e3}]]
        if {$moved in {+0.0 -0.0}} {
            lappend lines \
                "${indent}# Budgets count from the clock at this pin, which lies at the register that" \
                "${indent}# sign-off takes at the mean arrival of $clock" \
                "${indent}# ($offsets from it)."
        } else {
            lappend lines \
                "${indent}# Budgets count from the clock at this pin, moved by $moved ps in each delay" \
                "${indent}# below, which puts them at the register that sign-off takes at the mean" \
                "${indent}# arrival of $clock ($offsets from it)."
        }
        set command "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        dict set shifts $name $middle
    }

    # Port delays counted from a resolved reference
    if {$first in {set_input_delay set_output_delay}} {
        set command [shifted $command $shifts]
    }

    # Sign-off branch of a mode switch
    if {[regexp {^\s*if\s+\{\[info exists ::env\(SIGNOFF_MODE\)\]\}} $command]} {
        set body [lindex $command 2]
        set command [dedent $body]
    }

    # A created clock is propagated through the routed tree
    if {$first eq "create_clock" && [regexp -- {-name\s+(\S+)} $command -> clock]} {
        append command "\nset_propagated_clock \[get_clocks $clock\]"
    }

    foreach line $lines {
        lappend written $line
    }
    if {$command ne ""} {
        lappend written $command
    }
}

# Blank lines once, and none at the end
set output {}
set blank 0
foreach line $written {
    if {[string trim $line] eq ""} {
        incr blank
        continue
    }
    if {$blank && [llength $output]} {
        lappend output ""
    }
    set blank 0
    lappend output $line
}

# Nothing of the helper, the build machine or the flow's switches may remain.
# A source command is matched as a command, since a net or pin name can hold
# the word (u_xbar.g_source[3]).
set output [join $output \n]
foreach line [split $output \n] {
    if {[string match #* [string trim $line]]} {
        continue
    }
    if {[regexp {(^|[[;\{])\s*source\s} $line]} {
        error "$source: source command left in the resolved SDC: $line"
    }
    foreach forbidden {at_mean_arrival mean_clock_arrival clock_arrival ::env SIGNOFF_ /opt/ /work/ /var/ /tmp/ /home/} {
        if {[string first $forbidden $line] >= 0} {
            error "$source: $forbidden left in the resolved SDC: $line"
        }
    }
}

set channel [open $target w]
puts $channel $output
close $channel
dict for {clock reference} $chosen {
    lassign $reference pin residuals middle
    puts [format "Reference of %s: %s, delays moved by %+.1f ps" $clock $pin [expr {$middle * 1e3}]]
    dict for {corner figures} $residuals {
        lassign $figures mean arrival off_register off_mean register
        puts [format "  %-4s mean %s ns, register %s ns (%s), pin %+.1f ps from the register, %+.1f ps from the mean" \
            $corner $mean $arrival $register $off_register $off_mean]
    }
}
puts "Wrote $target"
