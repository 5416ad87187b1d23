# -----------------------------------------------------------------------------
# handoff_sdc.tcl
# One OpenSTA session on a hand-off SDC alone
# -----------------------------------------------------------------------------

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

foreach name {HANDOFF_LIBERTY HANDOFF_NETLIST HANDOFF_DESIGN HANDOFF_SDC HANDOFF_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name not set"
    }
}
foreach path [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SDC) $::env(HANDOFF_SPEF)] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

# ===== Design =================================================================

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

set black_box 0
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
        incr black_box
        if {$black_box <= 5} {
            puts "no Liberty cell for [get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
}
result black_boxes $black_box

# ===== Constraints ============================================================

# The SDC alone, with no variable or helper of the flow. Any message while it
# is read counts against it.
set messages [captured {read_sdc $::env(HANDOFF_SDC)}]
puts $messages
set sdc_messages 0
foreach line [split $messages \n] {
    if {[regexp {Warning|Error} $line]} {
        incr sdc_messages
    }
}
result sdc_messages $sdc_messages

set ideal 0
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
        incr ideal
    }
}
result clocks [llength [all_clocks]] ideal $ideal

# ===== Parasitics =============================================================

read_spef $::env(HANDOFF_SPEF)
set annotation [captured {report_parasitic_annotation}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    error "report_parasitic_annotation gave no driver counts"
}
result unannotated $unannotated partial $partial

# ===== Slack ==================================================================

set unclocked 0
regexp {There (?:are|is) (\d+) unclocked} [captured {check_setup -no_clock}] -> unclocked
result unclocked_registers $unclocked

result worst setup [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]
result worst hold  [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_checks -path_delay max -format full_clock_expanded -digits 4 > $::env(HANDOFF_REPORTS)/setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 4 > $::env(HANDOFF_REPORTS)/hold.rpt
