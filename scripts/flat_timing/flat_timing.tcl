# -----------------------------------------------------------------------------
# flat_timing.tcl
# One OpenSTA session of the flat timing run
# -----------------------------------------------------------------------------

# FLAT_VIEW is flat (both netlists, every partition copy linked), model (the
# top with the partition's Liberty view, as the top is signed off) or alone
# (the partition by itself with its own constraints).
set view      $::env(FLAT_VIEW)
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set instances $::env(FLAT_INSTANCES)
set reports   $::env(FLAT_REPORTS)
set label     ${view}_${mode}_${corner}

proc result {args} {
    puts "RESULT [join $args { }]"
}

proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# ===== Libraries and netlists =================================================

foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}

if {$view in {flat alone}} {
    read_verilog $::env(FLAT_PART_NETLIST)
}
if {$view in {flat model}} {
    read_verilog $::env(FLAT_TOP_NETLIST)
}
if {$view eq "alone"} {
    link_design $::env(FLAT_PART_MODULE)
} else {
    link_design $::env(FLAT_TOP_MODULE)
}

# Every leaf cell must have found its Liberty cell, or it would time as a
# black box and cut every path through it.
set leaves             0
set black_box          0
set hierarchical_cells 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        incr hierarchical_cells
    } elseif {[get_property $cell liberty_cell] eq "NULL"} {
        incr black_box
        if {$black_box <= 5} {
            puts "no Liberty cell for [get_full_name $cell] ([get_property $cell ref_name])"
        }
    } else {
        incr leaves
    }
}
result cells $leaves
result black_boxes $black_box
result hierarchical $hierarchical_cells

# Each partition copy is a hierarchical instance of the partition's netlist
# in the flat view and a Liberty cell in the model view.
if {$view ne "alone"} {
    foreach instance $instances {
        set cell [get_cells -quiet $instance]
        if {$cell eq ""} {
            result instance $instance missing
            continue
        }
        set inside [llength [get_cells -quiet $instance/*]]
        set nested [llength [get_cells -quiet $instance/* -filter "is_hierarchical == 1"]]
        result instance $instance [get_property $cell ref_name] hierarchical \
            [get_property $cell is_hierarchical] cells $inside nested $nested
    }
}

# ===== Parasitics =============================================================

# Each copy of the partition takes the partition's own SPEF under its path.
# Its coupling capacitors are kept as such. Without that, the reader adds a
# coupling capacitor to its own node only where the node's net is the D_NET's,
# and a partition port read under a path is a hierarchical pin whose net is
# the top's, so every coupling capacitor at a port node was lost: the copies'
# upd_credit[0] read 0.048 pF where the partition alone reads 0.066 pF.
set spef_read 0
if {$view in {flat model} && $::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    incr spef_read
}
if {$view eq "flat" && $::env(FLAT_PART_SPEF) ne ""} {
    foreach instance $instances {
        read_spef -keep_capacitive_coupling -path $instance $::env(FLAT_PART_SPEF)
        incr spef_read
    }
}
if {$view eq "alone" && $::env(FLAT_PART_SPEF) ne ""} {
    read_spef $::env(FLAT_PART_SPEF)
    incr spef_read
}
result spef_files $spef_read

# Drivers without parasitics count only where their net has a load: the
# tree builder's dummy loads and unused SRAM outputs drive no net.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    error "report_parasitic_annotation gave no driver counts"
}
set unannotated 0
set floating    0
if {!$spef_read} {
    set unannotated $listed
    set annotation  ""
}
# The listing of drivers without parasitics ends where that of partly
# annotated drivers and their missing loads begins.
set listing $annotation
set cut [string first "partially unannotated" $annotation]
if {$cut >= 0} {
    set listing [string range $annotation 0 [expr {$cut - 1}]]
}
foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || ![string match " *" $line]} {
        continue
    }
    set net ""
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "no pin or port $name"
    }
    set loads 0
    if {$net ni {"" NULL}} {
        foreach other [get_pins -quiet -of_objects $net] {
            if {$other ne [lindex $pin 0]} {
                incr loads
            }
        }
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
        incr unannotated
        if {$unannotated <= 5} {
            puts "no parasitics on the net of $name"
        }
    } else {
        incr floating
    }
}
if {$unannotated + $floating != $listed} {
    error "$listed unannotated drivers listed, $unannotated with loads and $floating without"
}
result unannotated $unannotated
result partially_unannotated $partial
result floating_drivers $floating

# ===== Constraints ============================================================

# The SDC is read as sign-off reads it: after the parasitics, with the mode
# in SIGNOFF_MODE and the tree marked as built, so that the port delays
# count from the mean arrival at the registers of this netlist.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set messages [captured {read_sdc $::env(FLAT_SDC)}]
puts $messages
set sdc_warnings 0
foreach line [split $messages \n] {
    if {[regexp {Warning|Error} $line]} {
        incr sdc_warnings
    }
}
result sdc_warnings $sdc_warnings
set_propagated_clock [all_clocks]

# Derates as the session holds them, from its own written SDC
set written [file join $reports $label.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
foreach line [split [read $channel] \n] {
    if {[string match set_timing_derate* $line]} {
        result derate [string map {\{ "" \} ""} [lrange $line 1 end]]
    }
}
close $channel

set unclocked 0
regexp {There (?:are|is) (\d+) unclocked} [captured {check_setup -no_clock}] -> unclocked
result unclocked_registers $unclocked

# ===== Port budget reference ==================================================

# The port budgets count from the register nearest the mean clock arrival.
# In the flat netlist that mean takes in the partitions' registers, so the
# session also gives the clock arrival at the register that the top with the
# partition's model chose (FLAT_MODEL_REFERENCE, clock and pin pairs), and
# the script moves the flat slack of paths at the top's ports by the
# difference.
proc clock_arrivals {clock name} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set vertex [lindex [[get_pins $name] vertices] 0]
    set found {}
    foreach side {min max} {
        set times [::clock_arrival::edges $vertex rise $side]
        set time ""
        dict for {key value} $times {
            if {[lindex $key 0] eq $clock} {
                set time $value
            }
        }
        if {$time eq ""} {
            error "no $side arrival of $clock at $name"
        }
        lappend found [expr {$time * 1e9}]
    }
    return $found
}

foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set name  [string range $key [string length $clock,] end]
    result reference $clock $name {*}[clock_arrivals $clock $name]
}
if {[info exists ::env(FLAT_MODEL_REFERENCE)]} {
    foreach {clock name} $::env(FLAT_MODEL_REFERENCE) {
        result model_reference $clock $name {*}[clock_arrivals $clock $name]
    }
}

# ===== Slack ==================================================================

proc clock_name {clock} {
    if {$clock eq ""} {
        return none
    }
    return [get_name $clock]
}

# The worst path of each path group that matches the filter; prints the
# slack in ns with its start and end, or none.
proc worst {category side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
                     -sort_by_slack {*}$args] {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                           [get_full_name [get_property $end endpoint]]]
        }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
        result slack $check $category none
    } else {
        result slack $check $category {*}$worst
    }
}

foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]

    worst overall $side
    result tns $check [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    result violating $check [sta::endpoint_violation_count $side]

    if {$view eq "alone"} {
        set cells [get_cells *]
        worst inside $side -from $cells -to $cells
    }

    foreach instance $instances {
        if {$view eq "flat"} {
            set cells   [get_cells $instance/*]
            set inputs  [get_pins $instance/* -filter "direction == input"]
            set outputs [get_pins $instance/* -filter "direction == output"]
            worst inside/$instance $side -from $cells -to $cells
            worst in/$instance $side -through $inputs
            worst out/$instance $side -through $outputs
        } elseif {$view eq "model"} {
            set outputs [get_pins $instance/* -filter "direction == output"]
            worst in/$instance $side -to [get_cells $instance]
            worst out/$instance $side -through $outputs
        }
    }

    # Boundary paths by port group of each copy: through the partition's
    # pins in the flat netlist, to or from the model's pins otherwise
    if {$view ne "alone"} {
        foreach instance $instances {
            set groups [dict create]
            foreach pin [get_pins $instance/*] {
                set port [get_property $pin lib_pin_name]
                if {$view eq "flat"} {
                    set port [lindex [split [get_full_name $pin] /] end]
                }
                regsub {\[\d+\]$} $port {} group
                set direction [get_property $pin direction]
                if {$group in {clk VDD VSS} || $direction ni {input output}} {
                    continue
                }
                dict lappend groups "$group $direction" $pin
            }
            dict for {key pins} $groups {
                lassign $key group direction
                if {$view eq "model" && $direction eq "input"} {
                    set found [find_timing_paths -path_delay $side -to $pins -group_path_count 1 \
                                   -endpoint_path_count 1 -sort_by_slack]
                } else {
                    set found [find_timing_paths -path_delay $side -through $pins -group_path_count 1 \
                                   -endpoint_path_count 1 -sort_by_slack]
                }
                set worst ""
                foreach end $found {
                    set slack [get_property $end slack]
                    if {[string is double -strict $slack] && ($worst eq "" || $slack < [lindex $worst 0])} {
                        set worst [list $slack [get_full_name [get_property $end startpoint]] \
                                       [get_full_name [get_property $end endpoint]] \
                                       [clock_name [get_property $end startpoint_clock]] \
                                       [clock_name [get_property $end endpoint_clock]]]
                    }
                }
                if {$worst eq ""} {
                    result class $instance $group $direction $check none
                } else {
                    result class $instance $group $direction $check {*}$worst
                }
            }
        }
    }

    # Worst paths of the session for the record
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 \
        > [file join $reports ${label}_$check.rpt]
}

# ===== Conditions of use ======================================================

# Slew at each partition pin, and the load on each output, as the top drives
# them, against the model's limits
if {$view eq "model"} {
    foreach instance $instances {
        foreach pin [get_pins $instance/*] {
            set port [get_property $pin lib_pin_name]
            set direction [get_property $pin direction]
            if {$direction eq "input" && $port ni {VDD VSS}} {
                set slews {}
                foreach edge {rise fall} {
                    lappend slews [get_property $pin slew_min_$edge] [get_property $pin slew_max_$edge]
                }
                result slew $instance $port [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]
            } elseif {$direction eq "output"} {
                set net [get_nets -of_objects $pin]
                set text [captured {report_net -digits 4 [get_full_name $net]}]
                if {![regexp {Total capacitance:\s*([0-9.e]+)(?:-([0-9.e]+))?} $text -> low high]} {
                    puts $text
                    error "no total capacitance for [get_full_name $net]"
                }
                if {$high eq ""} {
                    set high $low
                }
                result load $instance $port $high
            }
        }
    }
}

result done
