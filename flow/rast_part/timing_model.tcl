# -----------------------------------------------------------------------------
# timing_model.tcl
# Routed partition's abstract and timing model, one corner
# -----------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow common settings.tcl]
set settings [read_settings $::env(VIEW_SETTINGS)]
set corner   $::env(VIEW_CORNER)
set views    $::env(VIEW_DIR)

# ===== Design =================================================================

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output.
foreach library [dict get $settings [string toupper $corner]_LIB_FILES] {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# ===== Parasitics =============================================================

# Capacitance is scaled to the corner as sign-off extracts it (its SPEF's
# C_UNIT is 1.12 pF at slow and 0.88 pF at fast), because flat timing reads
# that extraction. At nominal capacitance the slow model was 0.40 ns
# optimistic on the recovery of rst_n.
set capacitance_scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $settings RCX_RULES]
adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
set extracted [file join $views extracted_$corner.spef]
write_spef $extracted
read_spef $extracted

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
set nets [llength [get_nets -hierarchical *]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 0.1 * $nets} {
    error "Parasitics missing on the view's nets: $annotation"
}
puts "Views on extracted parasitics, $unannotated of $nets nets without, capacitance x$capacitance_scale"

# ===== Constraints ============================================================

# The partition's own functional SDC, with scan enable free so that the arcs
# cover shift too, and without its ports' driving cell, since the top times
# its own drivers. It is read before the tree is marked as built, so its port
# delays carry no reference pin and can be set again below.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
report_clock_latency

# ===== Conditions of use ======================================================

# Slew at the pins in ns. Setup and recovery arcs are taken at the limit,
# hold and removal arcs at no slew, so the model is never optimistic below
# the limit, and the top's repair holds each input to it (max_transition).
# The limit is one value for every data input, about a third above what most
# of the top's drivers give, since every ns of slew allowed is taken off the
# boundary's setup. The clock pin takes its range at both ends: the earliest
# clock for setup, the latest for hold and for the clock-to-output arcs.
set slew_limits {
    slow {clk {0.030 0.25} data 0.30}
    typ  {clk {0.020 0.20} data 0.20}
    fast {clk {0.015 0.17} data 0.12}
}
set limits [dict get $slew_limits $corner]

lassign [dict get $limits clk] clock_slew_min clock_slew_max
set_input_transition -min $clock_slew_min [get_ports clk]
set_input_transition -max $clock_slew_max [get_ports clk]

set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set data_limit  [dict get $limits data]
set_input_transition -min 0.0 $data_inputs
set_input_transition -max $data_limit $data_inputs

# ===== Timing model ===========================================================

set name  [[ord::get_db_block] getName]
set model [file join $views ${name}_$corner.lib]
set plain [file join $views ${name}_${corner}_underated.lib]
write_timing_model -library_name ${name}_$corner $plain

# write_timing_model sets the SDC's derates aside, so its setup and hold arcs
# leave out the partition's own 5% OCV (0.10 ns on the recovery of rst_n at
# slow). Each check arc is therefore measured again here with the derates, as
# write_timing_model measures it: the data delay from the pin against the
# capture clock's delay from the clock pin, plus the register's own check.
# Its clock-to-output arcs stay nominal, since the top derates them.
set_input_delay 0.0 -clock clk $data_inputs

proc check_margin {port side edge} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -${edge}_from $port \
                          -group_path_count 20 -endpoint_path_count 1] {
        if {![$path_end is_check]} {
            continue
        }
        set data  [$path_end data_arrival_time]
        set clock [$path_end target_clk_delay]
        set check [$path_end margin]
        if {$side eq "max"} {
            set margin [expr {($data - $clock + $check) * 1e9}]
        } else {
            set margin [expr {($clock - $data + $check) * 1e9}]
        }
        if {$worst eq "" || $margin > $worst} {
            set worst $margin
        }
    }
    return $worst
}

set margins [dict create]
foreach port $data_inputs {
    set pin [get_full_name $port]
    foreach side {max min} {
        foreach edge {rise fall} {
            dict set margins $pin $side $edge [check_margin $port $side $edge]
        }
    }
}

# ===== Clock to output ========================================================

# write_timing_model takes each clock-to-output delay from the maximum path at
# the upper end of the clk range, on the driver's lumped load, so the north
# copies (clk at 0.04 ns at slow) read up to 0.18 ns optimistic on output
# hold. Each arc is measured again here, without derates, on the extracted
# net with the top's load at the port, at several clk slews over the range,
# and written as a table of clk slew and load.
unset_timing_derate
set outputs [all_outputs]
set clock_slews {}
foreach step {0 1 2 3 4} {
    lappend clock_slews [expr {$clock_slew_min + $step * ($clock_slew_max - $clock_slew_min) / 4.0}]
}
# Loads are set beyond the port. The table's load axis adds the pin's own
# capacitance, because the top's delay calculation counts it in the net.
set loads {0.00100 0.02340 0.03900 0.06480 0.10800 0.18000 0.30000}

proc output_arrival {port side edge} {
    set path_ends [find_timing_paths -path_delay $side -${edge}_to $port -unconstrained \
                       -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
        return ""
    }
    return [expr {[[lindex $path_ends 0] data_arrival_time] * 1e9}]
}

# A load set on a port after its net was reduced is not seen by the delay
# calculation, so the parasitics are read again at every load.
set measured [dict create]
foreach load $loads {
    set_load -pin_load $load $outputs
    read_spef $extracted
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew [get_ports clk]
        foreach port $outputs {
            set pin [get_full_name $port]
            foreach side {max min} {
                foreach edge {rise fall} {
                    dict set measured $pin $side $edge $clock_slew $load [output_arrival $port $side $edge]
                }
            }
        }
    }
}
set_load -pin_load 0.020 $outputs
read_spef $extracted

set arrivals [dict create]
foreach port $outputs {
    set pin [get_full_name $port]
    foreach side {max min} {
        foreach edge {rise fall} {
            foreach clock_slew $clock_slews {
                foreach load $loads {
                    dict lappend arrivals [list $pin $side $edge] [dict get $measured $pin $side $edge $clock_slew $load]
                }
            }
        }
    }
}
foreach port $outputs {
    set pin [get_full_name $port]
    foreach side {max min} {
        foreach edge {rise fall} {
            set values [dict get $arrivals [list $pin $side $edge]]
            puts [format "Clock to output %-16s %s %s at clk %.3f, %.3f ns: %.4f, %.4f ns (load %.4f pF)" \
                      $pin $side $edge $clock_slew_min $clock_slew_max [lindex $values 1] \
                      [lindex $values end-5] [lindex $loads 1]]
        }
    }
}

proc delay_table {indent values pin_capacitance} {
    upvar #0 clock_slews clock_slews loads loads
    set rows {}
    for {set row 0} {$row < [llength $clock_slews]} {incr row} {
        set row_values {}
        foreach value [lrange $values [expr {$row * [llength $loads]}] \
                           [expr {($row + 1) * [llength $loads] - 1}]] {
            if {$value eq ""} {
                return ""
            }
            lappend row_values [format %.5f $value]
        }
        lappend rows "\"[join $row_values ,]\""
    }
    set slews  [lmap slew $clock_slews {format %.5f $slew}]
    set totals [lmap load $loads {format %.5f [expr {$pin_capacitance + $load}]}]
    return [join [list "${indent}index_1(\"[join $slews ,]\");" \
                      "${indent}index_2(\"[join $totals ,]\");" \
                      "${indent}values([join $rows ", \\\n${indent}       "]);"] \n]
}

# The measured values replace the scalar constraints of each input pin, and
# each input pin gets its slew limit.
set input  [open $plain]
set lines  {}
set pin    ""
set check  ""
set edge   ""
set replaced 0
foreach line [split [read $input] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {^\s*(bus\(|timing\(\))} $line]} {
        set check ""
        if {[string match *bus(* $line]} {
            set pin ""
        }
    } elseif {[regexp {timing_type : (setup|hold|recovery|removal)_rising} $line -> type]} {
        set check [expr {$type in {setup recovery} ? "max" : "min"}]
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$check ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent old]} {
        if {![dict exists $margins $pin $check $edge] || [dict get $margins $pin $check $edge] eq ""} {
            error "No derated $check margin for $pin, $edge"
        }
        set line [format {%svalues("%.5f");} $indent [dict get $margins $pin $check $edge]]
        incr replaced
    }
    if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ni {"" clk VDD VSS}} {
        append line "\n${indent}max_transition : $data_limit;"
    }
    if {[regexp {^(\s*)comment\s+: "";} $line -> indent]} {
        set line "${indent}comment : \"checks with 5% OCV, capacitance x$capacitance_scale, clk slew\
                  $clock_slew_min to $clock_slew_max ns\";"
    }
    lappend lines $line
}
close $input
puts "Timing model: $replaced check values measured with derates"
if {$replaced == 0} {
    error "No check arc of $model was replaced"
}

# Each clock-to-output group takes the measured tables. The same table serves
# setup and hold, so the spread between the minimum and maximum paths to each
# output is logged.
proc clock_arcs {pin pin_capacitance group} {
    upvar #0 arrivals arrivals
    if {[lsearch -regexp $group {timing_type : rising_edge}] < 0} {
        return $group
    }
    set arc {}
    set skip 0
    foreach line $group {
        if {$skip} {
            set skip [expr {![regexp {^\s*\}\s*$} $line]}]
            if {$skip} {
                continue
            }
        } elseif {[regexp {^(\s*)cell_(rise|fall)\(\w+\) \{} $line -> indent edge]} {
            set table [delay_table "$indent  " [dict get $arrivals [list $pin max $edge]] $pin_capacitance]
            if {$table eq ""} {
                error "No clock-to-output path measured for $pin, $edge"
            }
            lappend arc "${indent}cell_$edge\(clock_to_output) \{" $table
            set skip 1
            continue
        }
        lappend arc $line
    }
    foreach edge {rise fall} {
        foreach early [dict get $arrivals [list $pin min $edge]] late [dict get $arrivals [list $pin max $edge]] {
            set ::path_spread [expr {max($::path_spread, $late - $early)}]
        }
    }
    incr ::clock_arcs
    return $arc
}

set output [open $model w]
set group {}
set clock_arcs 0
set path_spread 0.0
foreach line $lines {
    if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
        puts $output "${indent}lu_table_template(clock_to_output) \{"
        puts $output "${indent}  variable_1 : input_net_transition;"
        puts $output "${indent}  variable_2 : total_output_net_capacitance;"
        puts $output "${indent}\}"
    }
    if {[llength $group] == 0} {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_capacitance
        if {![regexp {^\s*timing\(\)} $line]} {
            puts $output $line
            continue
        }
        set depth 0
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
        puts $output [join [clock_arcs $pin $pin_capacitance $group] \n]
        set group {}
    }
}
close $output
file delete $plain
puts [format "Timing model: %d clock-to-output arcs measured, minimum paths up to %.4f ns earlier" \
          $clock_arcs $path_spread]
if {$clock_arcs != [llength $outputs]} {
    error "Clock-to-output arcs measured for $clock_arcs of [llength $outputs] outputs"
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $name.lef]
}

# ===== Netlist ================================================================

# The netlist of a routed block leaves out only the masters without a signal
# pin (fill). The flow's 6_final.v also leaves out the antenna diodes, but
# the extracted SPEF runs each repaired net through its diode's pin, and a
# reader of that netlist drops the resistors at the missing pin and with
# them the wire beyond it: flat timing on the hand-off views of top-route-5
# found 69 drivers partly without parasitics, and none with the diodes kept.
if {$corner eq "slow"} {
    set no_signal {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                    break
                }
            }
            if {!$signal} {
                lappend no_signal [$master getName]
            }
        }
    }
    write_verilog -remove_cells $no_signal [file join $views $name.v]
}
