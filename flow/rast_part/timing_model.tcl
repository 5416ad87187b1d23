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

# The measured values replace the scalar constraints of each input pin, and
# each input pin gets its slew limit.
set input  [open $plain]
set output [open $model w]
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
    puts $output $line
}
close $input
close $output
file delete $plain
puts "Timing model: $replaced check values measured with derates"
if {$replaced == 0} {
    error "No check arc of $model was replaced"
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
