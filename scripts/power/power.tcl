# -----------------------------------------------------------------------------
# power.tcl
# Power of the netlists from simulated activity
# -----------------------------------------------------------------------------

# ===== Libraries and netlists =================================================

foreach liberty $::env(POWER_LIBERTY) {
    read_liberty $liberty
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(POWER_TOP)

# ===== Parasitics =============================================================

# Each partition copy takes the partition's own SPEF under its instance path.
if {$::env(POWER_TOP_SPEF) ne ""} {
    read_spef $::env(POWER_TOP_SPEF)
}
set partitions [get_cells -filter "ref_name == $::env(POWER_PART)"]
if {$::env(POWER_PART_SPEF) ne ""} {
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(POWER_PART_SPEF)
    }
    report_parasitic_annotation
}

# ===== Clocks and mode ========================================================

# Clocks are made here rather than read from the mode's SDC, whose port
# budgets do not change power. Scan is off as in the testbench.
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ctrl_clk -period 40.0 [get_ports ctrl_clk]

# A netlist before clock tree synthesis has gates driving hundreds of flops
# unbuffered, so its clocks stay ideal to keep those slews out of the tables.
if {$::env(POWER_TOP_SPEF) ne ""} {
    set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports dft_scan_en]
set_case_analysis 0 [get_ports dft_test_mode]

# ===== Activity ===============================================================

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

# ===== Power by instance ======================================================

# Every leaf instance is summed into its level (the top's own cells or one
# partition copy) and its kind (SRAM macro or standard cell).
set scene [sta::cmd_scene]
set sram_pattern $::env(POWER_SRAM)

proc add_instances {level instances} {
    global scene sram_pattern sums counts
    foreach instance $instances {
        if {[get_property $instance is_hierarchical]} {
            add_instances $level [get_cells [get_full_name $instance]/*]
            continue
        }
        set kind std
        if {[string match $sram_pattern [get_property $instance ref_name]]} {
            set kind sram
        }
        dict incr counts "$level $kind"
        lassign [sta::instance_power $instance $scene] internal switching leakage total
        foreach {name value} [list internal $internal switching $switching leakage $leakage total $total] {
            set key "$level $kind $name"
            if {![dict exists $sums $key]} {
                dict set sums $key 0.0
            }
            dict set sums $key [expr {[dict get $sums $key] + $value}]
        }
    }
}

set sums [dict create]
set counts [dict create]
set partition_names [lmap partition $partitions {get_full_name $partition}]
set own [list]
foreach instance [get_cells *] {
    if {[get_full_name $instance] ni $partition_names} {
        lappend own $instance
    }
}
add_instances top $own
foreach partition $partitions {
    add_instances [get_full_name $partition] [get_cells [get_full_name $partition]/*]
}

foreach key [lsort [dict keys $sums]] {
    puts [format "POWER sum %s %.6e" $key [dict get $sums $key]]
}
foreach key [lsort [dict keys $counts]] {
    puts [format "POWER count %s %d" $key [dict get $counts $key]]
}

# Whole design as report_power gives it, for the cross-check
lassign [sta::design_power $scene] internal switching leakage total
puts [format "POWER design %.6e %.6e %.6e %.6e" $internal $switching $leakage $total]
report_power -digits 6

# Groups as the report gives them, the clock tree among them
report_power -format json -digits 6 > $::env(POWER_GROUPS)
puts "POWER DONE"
