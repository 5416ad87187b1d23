# -----------------------------------------------------------------------------
# views.tcl
# Abstract and timing view of a block, one corner
# -----------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow common settings.tcl]
set settings [read_settings $::env(VIEW_SETTINGS)]
set corner   $::env(VIEW_CORNER)
set views    $::env(VIEW_DIR)
set routed   [expr {$::env(VIEW_STAGE) eq "routed"}]

# ===== Design =================================================================

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output.
foreach library [dict get $settings [string toupper $corner]_LIB_FILES] {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# ===== Parasitics =============================================================

# A routed database is extracted before the SDC is read, since the port
# delays count from the mean clock arrival of the routed tree. The extraction
# reaches the timer only through a SPEF: without it the views of top-route-4
# had no wire delay, and the partition's clock latency read 2.37 ns where its
# extracted tree has 3.41 ns.
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $settings RCX_RULES]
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
    puts "Views on extracted parasitics, $unannotated of $nets nets without"
    set ::clock_tree_built 1
}

# ===== Constraints ============================================================

# The partition's own functional SDC, without its ports' driving cell. The
# model would add that cell's delay to every arc, and the top times its own
# drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# ===== Clock network ==========================================================

# Before the partition's tree is built, its clock net runs unbuffered from the
# root gate to some 1,300 flops, and the model would give the clock pin about
# 16 ns of insertion delay. A placed view therefore has an ideal clock network
# (no delay from the port through the clock gates to the flops), and assumes
# that the top's tree balances the partition's insertion delay against its own
# flops. Views for the top's clock tree come from the routed partition.
if {$routed} {
    set_propagated_clock [all_clocks]
} else {
    source [file join [dict get $settings PLATFORM_DIR] setRC.tcl]
    estimate_parasitics -placement

    set clock_gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
    set clock_nets  [get_nets clk]
    foreach gate $clock_gates {
        lappend clock_nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
        set_assigned_delay -cell -from [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
            -to [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"] 0.0
    }
    foreach net $clock_nets {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} {
            set driver [get_ports [get_full_name $net]]
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set_assigned_delay -net -from $driver -to $load 0.0
        }
    }
}
report_clock_latency

# ===== Views ==================================================================

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$corner [file join $views ${name}_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $name.lef]
}

# The netlist of a routed block leaves out only the masters without a signal
# pin (fill). The flow's 6_final.v also leaves out the antenna diodes, but
# the extracted SPEF runs each repaired net through its diode's pin, and a
# reader of that netlist drops the resistors at the missing pin and with
# them the wire beyond it: flat timing on the hand-off views of top-route-5
# found 69 drivers partly without parasitics, and none with the diodes kept.
if {$routed && $corner eq "slow"} {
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
