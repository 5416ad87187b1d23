# -----------------------------------------------------------------------------
# eco.tcl
# Reset tree, setup and hold ECO on the routed partition
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

# ===== Routed database ========================================================

read_db $::env(ECO_SOURCE_ODB)

# Corner parasitics of the base variant from eco_parasitics.tcl
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

# Port delays count from the mean clock arrival on the routed tree, so the
# functional SDC is read afresh, after the parasitics, rather than the copy
# written after the tree.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# ===== Timing checks ==========================================================

proc async_slack {side} {
    set path_end [find_timing_paths -path_delay $side -path_group asynchronous -group_path_count 1]
    if {$path_end eq ""} {
        error "No recovery or removal path found"
    }
    return [get_property $path_end slack]
}

proc report_async {label} {
    puts [format "ECO %-6s recovery %8.4f ns  removal %8.4f ns  setup %8.4f ns  hold %8.4f ns" $label \
        [async_slack max] [async_slack min] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

report_async before

# State before the edits, to find what the edits touched
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source [file join $::env(PROJECT_ROOT) flow common eco_record.tcl]

# ===== Buffers to upsize ======================================================

# The reset from rst_n reaches 161 RESET_B pins through chains of
# sg13g2_buf_1, whose 0.45 to 0.74 ns slews at the slow corner used up the
# recovery margin. Every sg13g2_buf_1 on a recovery path short of the target
# is upsized, except where its input has little removal slack: a stronger
# buffer there would release the reset up to 0.15 ns earlier at the fast
# corner.
set recovery_target 0.25
set removal_keep    0.35
set recovery_floor  0.05
set removal_floor   0.10

# The paths are walked before any removal slack is asked for, because a new
# search frees the paths that find_timing_paths returned.
set on_paths {}
foreach path_end [find_timing_paths -path_delay max -path_group asynchronous -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $recovery_target] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst ref_name] eq "sg13g2_buf_1"} {
            dict set on_paths [get_full_name $inst] 1
        }
    }
}

set resized {}
foreach name [dict keys $on_paths] {
    set input [get_pins -of_objects [get_cells $name] -filter "direction==input"]
    if {[get_property $input slack_min] >= $removal_keep} {
        dict set resized $name sg13g2_buf_4
    }
}
puts "ECO reset buffers to upsize: [dict size $resized]"

# ===== Edits ==================================================================

source $::env(PLATFORM_DIR)/setRC.tcl
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# A placement estimate of every net under the extraction, so that a net
# that an edit makes or changes is estimated again in this session. It must
# follow the start of the incremental route (EST-0104 otherwise).
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

dict for {name master} $resized {
    puts "ECO resize $name [get_property [get_cells $name] ref_name] -> $master"
    replace_cell [get_cells $name] $master
}

report_async resized

# ===== Root gate enable =======================================================

# The placer pulls the logic of the root gate's enable toward part_busy, some
# 330 um inside the core, so the enable from the ports crosses that distance
# twice and misses setup at the gate, which sees the clock before every flop.
# The gates of the cone, back to the flops and to the input and fan-out
# buffers, are moved next to the gate and legalized with the other edits.
set clock_net [[$block findBTerm clk] getNet]
set gate_iterm {}
foreach iterm [$clock_net getITerms] {
    if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
        set gate_iterm [[$iterm getInst] findITerm GATE]
    }
}
if {$gate_iterm eq ""} {
    error "No root clock gate on the clock port"
}
lassign [[$gate_iterm getInst] getLocation] gate_x gate_y

set cone {}
set pending [list $gate_iterm]
while {[llength $pending]} {
    set pending [lassign $pending sink]
    set net [$sink getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [string match sg13g2_buf_* [$master getName]]
            || [dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend pending $input
            }
        }
    }
}
dict for {name inst} $cone {
    puts "ECO move $name [[$inst getMaster] getName] next to the root gate"
    $inst setLocation $gate_x [expr {$gate_y - [[$inst getMaster] getHeight]}]
}

# Slew, capacitance, setup and hold on the extracted parasitics, so the
# margins only cover the new wires. The SRAM data inputs hold the tightest
# slew limit (0.595 ns at the slow corner), which the estimate after global
# routing read as met. Setup repair only sizes and swaps, because its
# buffering reads the routed database's global routes, which miss pins on
# some nets (RSZ-0074).
repair_design -slew_margin 10 -cap_margin 10

# ===== SRAM inputs ============================================================

# repair_design left one SRAM data input at 0.690 ns of slew against the
# macro's 0.595 ns limit, on a net of about 600 um from a weak gate. Every
# SRAM input over 0.5 ns gets a buffer 30 um from its pin, toward its driver.
set sram_buffers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    if {[get_property $pin slew_max] <= 0.5} continue
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    lassign [pin_centre [sta::sta_to_db_pin $pin]] pin_x pin_y
    lassign [pin_centre [sta::sta_to_db_pin $driver]] driver_x driver_y
    set length [expr {max(hypot($driver_x - $pin_x, $driver_y - $pin_y), 1.0)}]
    set step [expr {min(30.0 * $dbu / $length, 1.0)}]
    set location [list [ord::dbu_to_microns [expr {round($pin_x + ($driver_x - $pin_x) * $step)}]] \
                       [ord::dbu_to_microns [expr {round($pin_y + ($driver_y - $pin_y) * $step)}]]]
    puts "ECO buffer [get_full_name $pin] at $location, slew [get_property $pin slew_max] ns"
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location $location \
        -buffer_name eco_sram_$sram_buffers -net_name eco_sram_net_$sram_buffers
    incr sram_buffers
}
puts "ECO SRAM input buffers: $sram_buffers"

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
report_async repaired

if {[async_slack max] < $recovery_floor || [async_slack min] < $removal_floor} {
    error "The edits miss a recovery floor of $recovery_floor ns or a removal floor of $removal_floor ns"
}

# ===== SRAM address diodes ====================================================

# The SRAM's LEF gives its address pins no gate area, so the router's antenna
# check passes nets that the stricter antenna deck finds over the ratio at
# gates inside the macro. Every address pin gets a diode beside it, on the
# side of the macro that holds the pin. They are placed after the repairs, so
# that no buffer comes between a diode and its pin.
source [file join $::env(PROJECT_ROOT) flow common diodes.tcl]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]

set sram_diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match {[AB]_ADDR*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
            set y [expr {[$box yMin] - 3 * $row_height}]
        } else {
            set y [expr {[$box yMax] + 2 * $row_height}]
        }
        add_diode $block $diode_master [$iterm getNet] sram_diode_$sram_diodes $x $y
        incr sram_diodes
    }
}
puts "ECO SRAM address diodes: $sram_diodes"
if {$sram_diodes == 0} {
    error "No SRAM address pin found"
}
report_async diodes

# ===== Legalization and routing ===============================================

set eco_displacement {500 100}
source [file join $::env(PROJECT_ROOT) flow common eco_finish.tcl]
