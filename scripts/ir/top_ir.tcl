# -----------------------------------------------------------------------------
# top_ir.tcl
# Top static drop from the edge taps to the partition pins
# -----------------------------------------------------------------------------

set out_dir $::env(IR_OUT)
set model   $::env(IR_MODEL)

proc read_rows {path} {
    set channel [open $path]
    set rows [split [string trim [read $channel]] \n]
    close $channel
    return $rows
}

# ===== Design =================================================================

# The partition's Liberty view is not read. Its timing model carries no
# power, and the partition's power is given to the solver below.
source [file join [file dirname [info script]] load_design.tcl]
if {$::env(IR_ACTIVITY) ne ""} {
    read_saif -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
    puts "IR ACTIVITY top $::env(IR_SCOPE)"
    report_activity_annotation
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

puts [format "IR POWER top %.6e" [lindex [sta::design_power [sta::cmd_scene]] 3]]

# ===== Layer resistance =======================================================

# The flow stored set_layer_rc's signal-wire figures in the database, so the
# kit's sheet and via resistances are put back.
foreach {layer_name resistance} $::env(IR_RESISTANCE) {
    set layer [$tech findLayer $layer_name]
    puts [format "IR LAYER %s %g from %g" $layer_name $resistance [$layer getResistance]]
    $layer setResistance $resistance
}

# ===== Taps ===================================================================

foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                puts [format "IR TAP %s %s %s %.3f %.3f %.3f %.3f" $net_name [$bterm getName] \
                    [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
                    [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
}

# ===== Partitions =============================================================

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_part"} {
        lappend partitions $inst
    }
}
puts "IR PARTITIONS [llength $partitions]"

# Outlines, for naming the region of the worst node
set die_area [$block getDieArea]
puts [format "IR TOPDIE %.3f %.3f %.3f %.3f" [microns [$die_area xMin]] [microns [$die_area yMin]] \
    [microns [$die_area xMax]] [microns [$die_area yMax]]]
foreach inst $partitions {
    set box [$inst getBBox]
    puts [format "IR PARTBOX %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set part_power [dict create {*}$::env(IR_PART_POWER)]

# Master coordinates to the die, for the four orientations without rotation
proc place_rect {inst x1 y1 x2 y2} {
    set box    [$inst getBBox]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0   { set xs [list $x1 $x2]; set ys [list $y1 $y2] }
        MX   { set xs [list $x1 $x2]; set ys [list [expr {$height - $y2}] [expr {$height - $y1}]] }
        MY   { set xs [list [expr {$width - $x2}] [expr {$width - $x1}]]; set ys [list $y1 $y2] }
        R180 {
            set xs [list [expr {$width - $x2}] [expr {$width - $x1}]]
            set ys [list [expr {$height - $y2}] [expr {$height - $y1}]]
        }
        default { error "partition [$inst getName] has orientation [$inst getOrient]" }
    }
    return [list [expr {[$box xMin] + [lindex $xs 0]}] [expr {[$box yMin] + [lindex $ys 0]}] \
                 [expr {[$box xMin] + [lindex $xs 1]}] [expr {[$box yMin] + [lindex $ys 1]}]]
}

proc inside {rect x y} {
    lassign $rect x1 y1 x2 y2
    return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

if {$model eq "abstract"} {

    # The solver merges the abstract's pin shapes into the grid and ties
    # every pin shape of a partition to one node of its own through 1 mOhm,
    # where the partition's power is drawn.
    foreach inst $partitions {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $part_power [$inst getName]]
    }

} else {

    # ----- Straps as wire -----------------------------------------------------

    set straps   [dict create VDD {} VSS {}]
    set die_size {}
    foreach row [read_rows $::env(IR_STRAPS)] {
        if {[lindex $row 0] eq "DIE"} {
            set die_size [lrange $row 1 2]
        } else {
            lassign $row net_name x1 y1 x2 y2
            dict lappend straps $net_name [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
                                                [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
        }
    }

    set top_metal1 [$tech findLayer TopMetal1]
    set top_metal2 [$tech findLayer TopMetal2]
    set placed     [dict create VDD {} VSS {}]
    foreach inst $partitions {
        set master [$inst getMaster]
        puts [format "IR MASTER %s %s %.3f %.3f die %.3f %.3f" [$inst getName] [$inst getOrient] \
            [microns [$master getWidth]] [microns [$master getHeight]] {*}$die_size]

        foreach net_name {VDD VSS} {
            set net  [$block findNet $net_name]

            # Every strap must be one of the abstract's pin shapes of its net
            set pin_boxes {}
            foreach mpin [[$master findMTerm $net_name] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $top_metal1} {
                        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
            set matched 0
            foreach rect [dict get $straps $net_name] {
                if {$rect in $pin_boxes} {
                    incr matched
                }
            }
            puts "IR PINMATCH [$inst getName] $net_name $matched [llength [dict get $straps $net_name]]"

            set wire [odb::dbSWire_create $net ROUTED]
            foreach rect [dict get $straps $net_name] {
                set placed_rect [place_rect $inst {*}$rect]
                odb::dbSBox_create $wire $top_metal1 {*}$placed_rect STRIPE
                dict lappend placed $net_name [list [$inst getName] $placed_rect]
            }

            # The partition draws its current through the loads below, so
            # its own pins leave the grid.
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq $net} {
                    $iterm disconnect
                }
            }
        }
    }

    # ----- Vias at the crossings ----------------------------------------------

    # Each crossing of a copied strap with a top TopMetal2 strap of its net
    # must hold a via, and every via over a partition must land on a copied
    # strap of its net.
    foreach net_name {VDD VSS} {
        set net   [$block findNet $net_name]
        set upper {}
        set vias  {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[$via getBottomLayer] eq $top_metal1 && [$via getTopLayer] eq $top_metal2} {
                        lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                           [expr {([$box yMin] + [$box yMax]) / 2}]]
                    }
                } elseif {[$box getTechLayer] eq $top_metal2} {
                    lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }

        foreach inst $partitions {
            set outline [$inst getBBox]
            set over    [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
            set landed  [dict create]
            set stray   0
            foreach point $vias {
                if {![inside $over {*}$point]} {
                    continue
                }
                set found 0
                foreach entry [dict get $placed $net_name] {
                    lassign $entry owner strap
                    if {$owner eq [$inst getName] && [inside $strap {*}$point]} {
                        dict lappend landed $strap [lindex $point 1]
                        set found 1
                        break
                    }
                }
                if {!$found} {
                    incr stray
                }
            }

            set crossings 0
            set with_via  0
            foreach entry [dict get $placed $net_name] {
                lassign $entry owner strap
                if {$owner ne [$inst getName]} {
                    continue
                }
                lassign $strap sx1 sy1 sx2 sy2
                set strap_vias [expr {[dict exists $landed $strap] ? [dict get $landed $strap] : {}}]
                foreach rect $upper {
                    lassign $rect ux1 uy1 ux2 uy2
                    if {$ux1 > $sx1 || $ux2 < $sx2 || $uy1 < $sy1 || $uy2 > $sy2} {
                        continue
                    }
                    incr crossings
                    foreach y $strap_vias {
                        if {$y >= $uy1 && $y <= $uy2} {
                            incr with_via
                            break
                        }
                    }
                }
            }
            puts "IR CROSSINGS [$inst getName] $net_name $crossings $with_via [llength $vias] $stray"
        }
    }

    # ----- Loads on the straps ------------------------------------------------

    # One load cell a point, each with a single pin square on TopMetal1, so
    # no pin of a load ties two places of the grid together. The cells come
    # from a LEF, because OpenSTA only knows masters read that way.
    set load_lef [file join $out_dir loads.lef]
    set channel  [open $load_lef w]
    puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    foreach {net_name use} {VDD POWER VSS GROUND} {
        puts $channel "MACRO ir_load_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 2 BY 2 ;"
        puts $channel "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;"
        puts $channel "    PORT\n      LAYER TopMetal1 ;\n        RECT 0 0 2 2 ;\n    END\n  END $net_name"
        puts $channel "END ir_load_$net_name"
    }
    puts $channel "END LIBRARY"
    close $channel
    read_lef $load_lef
    set load_size [ord::microns_to_dbu 2.0]

    set loads 0
    set off_strap 0
    set load_total [dict create VDD 0.0 VSS 0.0]
    foreach row [read_rows $::env(IR_LOADS)] {
        lassign $row inst_name net_name x y power
        set inst  [$block findInst $inst_name]
        set point [place_rect $inst [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] \
                                    [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
        set on_strap 0
        foreach entry [dict get $placed $net_name] {
            lassign $entry owner strap
            if {$owner eq $inst_name && [inside $strap {*}[lrange $point 0 1]]} {
                set on_strap 1
                break
            }
        }
        if {!$on_strap} {
            incr off_strap
        }
        set load  [odb::dbInst_create $block [[ord::get_db] findMaster ir_load_$net_name] ir_load_[incr loads]]
        $load setLocation [expr {[lindex $point 0] - $load_size / 2}] [expr {[lindex $point 1] - $load_size / 2}]
        $load setPlacementStatus FIRM
        [$load findITerm $net_name] connect [$block findNet $net_name]
        set_pdnsim_inst_power -inst [$load getName] -power $power
        dict set load_total $net_name [expr {[dict get $load_total $net_name] + $power}]
    }
    puts [format "IR LOADS %d VDD %.6e VSS %.6e off %d" $loads [dict get $load_total VDD] \
        [dict get $load_total VSS] $off_strap]
}

# ===== Drop ===================================================================

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net_name {VDD VSS} {
    puts "IR SOLVE $model $net_name"
    analyze_power_grid -net $net_name -vsrc $::env(IR_VSRC_$net_name) \
        -voltage_file [file join $out_dir ${model}_${net_name}_voltage.csv]
}
puts "IR DONE"
