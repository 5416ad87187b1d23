# -----------------------------------------------------------------------------
# partition_ir.tcl
# Partition static drop below its TopMetal1 pins
# -----------------------------------------------------------------------------

set out_dir $::env(IR_OUT)

# ===== Design =================================================================

source [file join [file dirname [info script]] load_design.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ===== Supply straps ==========================================================

# The TopMetal1 straps in die coordinates, for the top's model
puts [format "IR DIE %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "IR ORIGIN %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}]]
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            puts [format "IR STRAP %s %.3f %.3f %.3f %.3f" $net_name \
                [expr {double([$box xMin] - [$die xMin]) / $dbu}] [expr {double([$box yMin] - [$die yMin]) / $dbu}] \
                [expr {double([$box xMax] - [$die xMin]) / $dbu}] [expr {double([$box yMax] - [$die yMin]) / $dbu}]]
        }
    }
}

# ===== Layer resistance =======================================================

# The flow stored set_layer_rc's signal-wire figures in the database, so the
# kit's sheet and via resistances are put back.
foreach {layer_name resistance} $::env(IR_RESISTANCE) {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    puts [format "IR LAYER %s %g from %g" $layer_name $resistance [$layer getResistance]]
    $layer setResistance $resistance
}

# ===== Drop for each copy =====================================================

# Sources are the block pins, so every TopMetal1 node of a strap is held at
# the supply and only the drop below it is measured.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach {copy scope} $::env(IR_COPIES) {
    if {$::env(IR_ACTIVITY) ne ""} {
        read_saif -scope $scope $::env(IR_ACTIVITY)
        puts "IR ACTIVITY $copy $scope"
        report_activity_annotation
    }
    puts [format "IR POWER %s %.6e" $copy [lindex [sta::design_power [sta::cmd_scene]] 3]]

    foreach net_name {VDD VSS} {
        puts "IR SOLVE $copy $net_name"
        analyze_power_grid -net $net_name -enable_em \
            -em_outfile [file join $out_dir ${copy}_${net_name}_em.csv] \
            -voltage_file [file join $out_dir ${copy}_${net_name}_voltage.csv]
    }
}
puts "IR DONE"
