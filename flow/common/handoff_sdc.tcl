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

# Every corner in one session, so that the reference register of each clock
# is the one nearest its mean arrival at all of them. The flow's SPEF has one
# nominal RC corner and serves each.
define_corners {*}$corners
foreach corner $corners {
    foreach library [dict get $settings [string toupper $corner]_LIB_FILES] {
        read_liberty -corner $corner $library
    }
}
read_verilog $::env(HANDOFF_SDC_NETLIST)
link_design $::env(HANDOFF_SDC_DESIGN)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SDC_SPEF)
}

# ===== Constraints as signed off ==============================================

# The mode's SDC is read as sign-off reads it, and each reference that the
# helper chooses is kept with the mean arrivals it stands for.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_SDC_MODE)
set ::clock_tree_built 1
set chosen [dict create]

proc record_reference {clock} {
    global chosen corners
    set words [signoff_at_mean_arrival $clock]
    set pin [lindex $words end]
    if {[lindex $words end-1] ne "-reference_pin"} {
        error "no reference register for $clock: $words"
    }
    set means {}
    foreach corner $corners {
        lappend means $corner [format %.3f [mean_clock_arrival $clock $corner]]
    }
    dict set chosen $clock [list [get_full_name $pin] $means]
    return $words
}

# The helper is wrapped as soon as the SDC sources it.
rename source source_file
proc source {args} {
    uplevel 1 [list source_file {*}$args]
    if {[string match *sdc.tcl [lindex $args end]] && [info commands signoff_at_mean_arrival] eq ""} {
        rename ::at_mean_arrival ::signoff_at_mean_arrival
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

set written {}
foreach entry [concat $commands [list [list $above {}]]] {
    lassign $entry lines command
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
        lassign [dict get $chosen $clock] pin means
        set arrivals "[join [lmap {corner mean} $means { format "%s %s" $corner $mean }] ", "] ns"
        lappend lines \
            "${indent}# The budgets count from the clock at this register, the one nearest the" \
            "${indent}# mean arrival of $clock at every corner ($arrivals)," \
            "${indent}# since no single number serves all three."
        set command "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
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
set output [join $output \n]
foreach forbidden {source at_mean_arrival mean_clock_arrival clock_arrival ::env SIGNOFF_ /opt/ /work/ /var/ /tmp/ /home/} {
    foreach line [split $output \n] {
        if {![string match #* [string trim $line]] && [string first $forbidden $line] >= 0} {
            error "$source: $forbidden left in the resolved SDC: $line"
        }
    }
}

set channel [open $target w]
puts $channel $output
close $channel
dict for {clock reference} $chosen {
    puts "Reference of $clock: [lindex $reference 0], mean arrival [lindex $reference 1]"
}
puts "Wrote $target"
