# -----------------------------------------------------------------------------
# eco.tcl
# Electrical, hold and antenna ECO on the routed top
# -----------------------------------------------------------------------------

# ===== Routed database ========================================================

set ::eco_sdc $::env(FUNC_SDC)
source [file join $::env(PROJECT_ROOT) flow rast_top eco_load.tcl]
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

proc async_slack {side} {
    set path_end [find_timing_paths -path_delay $side -path_group asynchronous -group_path_count 1]
    if {$path_end eq ""} {
        return 0.0
    }
    return [get_property $path_end slack]
}

# Centre of a net's load pins in database units, empty for a net without loads
proc load_centre {net} {
    set x 0
    set y 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            incr loads
        }
    }
    if {$loads == 0} {
        return {}
    }
    return [list [expr {$x / $loads}] [expr {$y / $loads}]]
}

# A sg13g2_buf_8 on a clock net, as insert_buffer places it from the given
# options; its output net is marked as a clock net. Returns the buffer.
proc insert_clock_buffer {args} {
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 {*}$args]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    return $buffer
}

# A buffer at a driver's pin, so that the driver sees only the stub to it
proc buffer_at_pin {pin cell name} {
    lassign [pin_centre [sta::sta_to_db_pin $pin]] x y
    set location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $cell -location $location \
        -buffer_name $name -net_name ${name}_net
}

proc report_state {label} {
    puts [format "ECO %-8s setup %8.4f  hold %8.4f  recovery %8.4f  removal %8.4f ns  slew %d  cap %d" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [async_slack max] [async_slack min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

report_state before

# State before the edits, to find what the edits touched
source [file join $::env(PROJECT_ROOT) flow common eco_record.tcl]

remove_fillers
source $::env(FASTROUTE_TCL)
source [file join $::env(PROJECT_ROOT) flow rast_top global_route.tcl]

# The reroute may use more of Metal2 and Metal4 than the flow's global route,
# which keeps half of Metal2 for pin escapes. After the first pass of
# top-route-5's build from an empty folder, 34 gcells of the west region were
# one vertical track short (GRT-0232), and with these values the same pass
# routed clean.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal4 0.1
global_route -start_incremental

# Every net gets a placement estimate, and the extraction then replaces it
# on the nets that exist, so a net that an edit makes or changes is estimated
# again in this session. With the extraction alone, a buffer's new net had no
# wire and its driver kept the whole old wire. The estimate must follow the
# start of the incremental route (EST-0104 otherwise).
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

# ===== Shift-mode endpoints ===================================================

# eco_shift.tcl lists the scan data and reset pins that miss hold or removal
# in shift mode. Each net gets one delay cell in front of its listed pins.
set shift_pins [dict create]
set listing [open $::env(ECO_SHIFT_ENDPOINTS)]
foreach line [split [read $listing] \n] {
    if {[llength $line] != 2} {
        continue
    }
    lassign $line name slack
    set pin [get_pins $name]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend shift_pins $net $pin
}
close $listing

set delay_index 0
dict for {net pins} $shift_pins {
    set location [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation]
    insert_buffer -load_pins $pins -buffer_cell sg13g2_dlygate4sd3_1 \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name eco_shift_delay_$delay_index -net_name eco_shift_net_$delay_index
    puts "ECO delay cell on $net for [llength $pins] pins"
    incr delay_index
}

# ===== Port register latency ==================================================

# The tree builder balances on estimated wire delays, which read the long
# branch to the east edge about 1 ns slower than extraction does. The disp_
# registers then arrive more than the allowed 0.5 ns before the mean of all
# registers. The leaf net of every port register that is early by more than
# 0.3 ns gets a chain of clock buffers in front of its loads, about 0.1 ns a
# stage, to bring it within 0.2 ns. The mean is the one the SDC's port
# budgets count from, and it moves by far less, since the leaves hold a few
# hundred of the 5,800 registers.
proc clock_pin_latency {latencies clock corner} {
    set found [dict create]
    dict for {pin corners} [dict get $latencies $clock] {
        dict set found [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e9}]
    }
    return $found
}

proc port_registers {} {
    set found [dict create]
    foreach port [get_ports *] {
        if {[get_full_name $port] in {clk ctrl_clk}} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1]
            set side endpoint
        } else {
            set paths [find_timing_paths -to $port -group_path_count 100000 -endpoint_path_count 1000]
            set side startpoint
        }
        foreach path $paths {
            set pin [get_property $path $side]
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock_pin ne ""} {
                dict set found [get_full_name $clock_pin] 1
            }
        }
    }
    return $found
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set arrivals  [clock_pin_latency $latencies clk slow]
set mean      [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set early     [dict create]
foreach pin [dict keys [port_registers]] {
    if {![dict exists $arrivals $pin]} {
        continue
    }
    set offset [expr {$mean - [dict get $arrivals $pin]}]
    set net [get_nets -of_objects [get_pins $pin]]
    if {$offset > 0.3 && (![dict exists $early $net] || $offset > [dict get $early $net])} {
        dict set early $net $offset
    }
}
puts [format "ECO clk mean arrival %.3f ns over %d registers, %d port register leaf nets early" \
    $mean [dict size $arrivals] [dict size $early]]

set chain 0
dict for {load_net offset} $early {
    set db_net [sta::sta_to_db_net $load_net]
    set stages [expr {int(ceil(($offset - 0.2) / 0.1))}]
    lassign [load_centre $db_net] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set net_name [$db_net getName]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [insert_clock_buffer -net $load_net -location $location \
            -buffer_name eco_clk_${chain}_$stage -net_name eco_clk_net_${chain}_$stage]
        set new_net [[$buffer findITerm X] getNet]
        set load_net [get_nets [$new_net getName]]
    }
    puts [format "ECO clock chain of %d on %s, %.3f ns early" $stages $net_name $offset]
    incr chain
}

# ===== Clock pin slew =========================================================

# The tree builder left a few leaf buffers of the crossbar's and the FIFO's
# gated clocks near the root of their trees, up to 900 um from registers by
# the spine, and those clock pins see up to 244 ps of slew at the typical
# corner against 150 ps. Every register clock pin over 0.20 ns at the slow
# corner, which covers each one over 150 ps at typical, is listed. The
# listed pins of a net are grouped by distance, a pin within 150 um of a
# group's first pin joining it, and each group gets a sg13g2_buf_8 at its
# centre, so a long wire ends at one buffer input. One buffer for all the
# listed pins of a net stood between groups 800 um apart and left the far
# group at 208 ps.
set slow_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 0.20} {
        continue
    }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
    }
    dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
}

set group_distance [ord::microns_to_dbu 150]
set clock_buffer 0
dict for {net pins} $slow_clock_pins {
    set groups {}
    foreach pin $pins {
        lassign [pin_centre [sta::sta_to_db_pin $pin]] pin_x pin_y
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] first_x first_y members
            if {abs($pin_x - $first_x) + abs($pin_y - $first_y) <= $group_distance} {
                lset groups $index 2 [concat $members [list $pin]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $pin_x $pin_y [list $pin]]
        }
    }

    foreach group $groups {
        set members [lindex $group 2]
        set x 0
        set y 0
        foreach pin $members {
            lassign [pin_centre [sta::sta_to_db_pin $pin]] pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set location [list [ord::dbu_to_microns [expr {round($x / [llength $members])}]] \
                           [ord::dbu_to_microns [expr {round($y / [llength $members])}]]]
        insert_clock_buffer -load_pins $members -location $location \
            -buffer_name eco_clock_slew_$clock_buffer -net_name eco_clock_slew_net_$clock_buffer
        puts "ECO clock buffer on $net for [llength $members] registers"
        incr clock_buffer
    }
}

# ===== Reset into the partitions ==============================================

# The partition's view carries its registers' recovery on rst_n, with the
# partition's OCV, so the reset path into each partition is timed like any
# other input and needs no budget of its own here. The setup repair's
# rebuffering of these nets stopped the incremental global route (GRT-0703),
# so their buffers are sized up here and the nets are kept from the repairs.
report_checks -path_delay max -to [get_pins u_part_*/rst_n] -format end
set reset_nets  {}
set reset_sized 0
foreach pin [get_pins u_part_*/rst_n] {
    set net [get_nets -of_objects $pin]
    while {[lsearch -exact $reset_nets [get_full_name $net]] < 0} {
        lappend reset_nets [get_full_name $net]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set instance [get_cells -of_objects $driver]
        if {![regexp {^sg13g2_buf_(\d+)$} [get_property $instance ref_name] -> strength]} {
            break
        }
        if {$strength < 8} {
            replace_cell $instance sg13g2_buf_8
            incr reset_sized
        }
        set net [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == input"]]
    }
}
foreach name $reset_nets {
    set_dont_touch [get_nets $name]
}
puts "ECO reset nets into the partitions: [llength $reset_nets], $reset_sized buffers sized to sg13g2_buf_8"
report_checks -path_delay max -to [get_pins u_part_*/rst_n] -format end

# ===== Repairs ================================================================

# The parasitics are extracted, so the margins only cover the new wires.
repair_design -slew_margin 10 -cap_margin 10
report_state design

# ===== Long bus nets ==========================================================

# repair_design leaves spine bus nets whose extracted coupling puts them over
# their driver's limit, because its own wire estimate reads them under it.
# Each such net is split by a buffer halfway between its driver and the
# centre of its loads.
proc violators {check} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return [lsort -unique $pins]
}

set split 0
foreach name [violators -max_capacitance] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set centre [load_centre $net]
    if {$centre eq ""} {
        continue
    }
    lassign $centre x y
    lassign [pin_centre [sta::sta_to_db_pin $pin]] driver_x driver_y
    set location [list [ord::dbu_to_microns [expr {round(($driver_x + $x) / 2)}]] \
                       [ord::dbu_to_microns [expr {round(($driver_y + $y) / 2)}]]]
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 -location $location \
        -buffer_name eco_split_$split -net_name eco_split_net_$split
    incr split
}
puts "ECO long nets split: $split"

# ===== Partition output nets ==================================================

# A partition's outputs come straight from its flip-flops, and the top
# cannot size them. The flow's own buffer on such a net can stand far from
# the pin: in both builds of top-route-6 u_part_sw drove frm_data[7] and
# frm_data[24] over 1,054 um of the spine to their first buffer, the loads
# there saw 2.59 to 2.66 ns of slew against 2.51 ns, and repair_design left
# them so in every pass. Each net that a partition pin drives
# and that has a load over its slew limit gets a sg13g2_buf_8 at the pin,
# which the legalizer moves just outside the partition's halo, so the pin
# drives a short stub and the buffer the rest of the net.
set part_buffer 0
set buffered [dict create]
foreach name [violators -max_slew] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[dict exists $buffered [$db_net getName]]} {
        continue
    }
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            set part_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            buffer_at_pin $part_pin sg13g2_buf_8 eco_part_out_$part_buffer
            puts "ECO buffer at partition pin [get_full_name $part_pin] for $name"
            dict set buffered [$db_net getName] 1
            incr part_buffer
            break
        }
    }
}
puts "ECO partition output nets buffered: $part_buffer"
repair_design -slew_margin 10 -cap_margin 10
report_state split
# A move that changes a net's connections is judged on that net's old
# parasitics, and in the third pass a pin swap read +0.086 ns where the
# extraction after its reroute gave -0.110 ns. The last two passes therefore
# only resize, which leaves every net's connections as they were.
# The first move of the first pass stopped the incremental global route
# (GRT-0703) in build O of release-1.1, once on the reset path and once on
# u_frame.lead[1]. Buffer removal, which merges two routed nets into one, is
# left out of every pass.
set setup_moves {-skip_buffer_removal}
if {$::env(ECO_SIZING_ONLY)} {
    set setup_moves {-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal}
}
# A resized cell's nets are still routed again, which moved the paths of the
# rebuilt top's fourth pass by up to 0.19 ns, so the last pass asks for a
# larger margin (ECO_SETUP_MARGIN).
set setup_margin  $::env(ECO_SETUP_MARGIN)
set capture_slack $::env(ECO_CAPTURE_SLACK)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_moves
report_state setup

# ===== Capture clock delay ====================================================

# The popcount of the crossbar's grants runs from the spine to the status
# registers of u_regs in the west region. Each pass that rebuffered it read
# it met, and each extraction after the reroute found it up to 1.3 ns slower.
# So the passes that only resize delay the clock of a register that misses
# ECO_CAPTURE_SLACK after the sizing, by a chain of clock buffers of about
# 0.1 ns a stage, to 0.05 ns above it. The delay is held to what the paths it
# launches can give (less 0.3 ns) and what the hold and removal of its data
# and reset inputs can give (less 0.1 ns). The scan input is left to the hold
# repair below, since a delay cell on a scan path costs no setup that
# matters.
proc worst_slack {paths} {
    if {[llength $paths] == 0} {
        return 1e30
    }
    return [get_property [lindex $paths 0] slack]
}

set late_registers {}
if {$::env(ECO_SIZING_ONLY)} {
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $capture_slack] {
        lappend late_registers [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}

set capture_chain 0
set delayed [dict create]
foreach entry $late_registers {
    lassign $entry endpoint slack
    set data_pin [get_pins -quiet $endpoint]
    if {$data_pin eq ""} {
        continue
    }
    set register  [get_cells -of_objects $data_pin]
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$clock_pin eq "" || [dict exists $delayed [get_full_name $clock_pin]]} {
        continue
    }
    dict set delayed [get_full_name $clock_pin] 1
    set inputs [get_pins -of_objects $register \
                    -filter "direction == input && name != CLK && name != SCD && name != SCE"]
    set launch_room [worst_slack [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1 \
                                     -sort_by_slack]]
    set hold_room   [worst_slack [find_timing_paths -path_delay min -to $inputs -group_path_count 1 \
                                     -sort_by_slack]]
    set wanted  [expr {$capture_slack - $slack + 0.05}]
    set allowed [expr {min($launch_room - 0.3, $hold_room - 0.1)}]
    set stages  [expr {int(ceil(min($wanted, $allowed) / 0.1))}]
    if {$stages < 1} {
        puts [format "ECO no clock delay for %s: setup %.3f, launch room %.3f, hold room %.3f ns" \
            $endpoint $slack $launch_room $hold_room]
        continue
    }
    set location [pin_centre [sta::sta_to_db_pin $clock_pin]]
    set location [list [ord::dbu_to_microns [expr {round([lindex $location 0])}]] \
                       [ord::dbu_to_microns [expr {round([lindex $location 1])}]]]
    set load_pins $clock_pin
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [insert_clock_buffer -load_pins $load_pins -location $location \
            -buffer_name eco_capture_${capture_chain}_$stage -net_name eco_capture_net_${capture_chain}_$stage]
        set load_pins [get_pins [$buffer getName]/A]
    }
    puts [format "ECO clock delay of %d stages on %s: setup %.3f, launch room %.3f, hold room %.3f ns" \
        $stages $endpoint $slack $launch_room $hold_room]
    incr capture_chain
}
if {$capture_chain} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_moves
    report_state delay
}
report_checks -path_delay max -to [get_pins u_part_*/rst_n] -format end

# ===== Port hold against the whole block ======================================

# The port budgets count from the mean clock arrival of the block's
# registers, the partitions' among them. Sign-off and this session read the
# partitions as their model and take the mean of the top's registers alone,
# which at the fast corner lies about 0.19 ns after the whole block's, so in
# build O of release-1.1 smp_valid met hold here and missed it by 0.064 ns in
# flat timing. A partition's registers arrive at the clock arrival at its pin
# plus their own mean from its clock port (ECO_PART_CLOCK, written by
# part_clock.tcl). The minimum delay of every input on clk is moved by the
# difference between the whole block's mean and the reference register at
# the fast corner, where hold binds, before the hold repair. OpenSTA cannot
# replace a delay that has a reference pin, so the moved one is added beside
# the SDC's and stays in force for the rest of the session.
set part_clock [dict create]
set listing [open $::env(ECO_PART_CLOCK)]
foreach line [split [read $listing] \n] {
    if {[regexp {^PART_CLOCK (\S+) (\d+) (\S+)$} $line -> corner count mean]} {
        dict set part_clock $corner [list $count [expr {$mean * 1e-9}]]
    }
}
close $listing

set hold_corner fast
if {![dict exists $part_clock $hold_corner]} {
    error "No partition clock arrival at the $hold_corner corner in $::env(ECO_PART_CLOCK)"
}
lassign [dict get $part_clock $hold_corner] part_registers part_mean

set arrivals [clock_pin_latency [::clock_arrival::latencies [::clock_arrival::macros]] clk $hold_corner]
set total     [expr {[tcl::mathop::+ {*}[dict values $arrivals]] * 1e-9}]
set registers [dict size $arrivals]
set top_mean  [expr {$total / $registers}]
foreach part [get_cells u_part_*] {
    set pin_times [::clock_arrival::at_vertex [lindex [[get_pins [get_full_name $part]/clk] vertices] 0] rise]
    set total [expr {$total + $part_registers * ([dict get $pin_times clk $hold_corner] + $part_mean)}]
    incr registers $part_registers
}
set block_mean [expr {$total / $registers}]

set reference_key [lindex [array names ::clock_arrival::chosen clk,*] 0]
set reference     $::clock_arrival::chosen($reference_key)
set reference_arrival [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise] \
                           clk $hold_corner]
set hold_offset [expr {($block_mean - $reference_arrival) * 1e9}]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set core_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    set path [find_timing_paths -path_delay min -from $port -group_path_count 1]
    if {$path ne "" && [get_property $path startpoint_clock] ne "" &&
        [get_name [get_property $path startpoint_clock]] eq "clk"} {
        lappend core_inputs $port
    }
}
puts [format "ECO clk mean arrival at %s: top %.3f ns, whole block %.3f ns over %d registers,\
              reference %.3f ns; minimum input delay %+.3f ns on %d inputs" \
          $hold_corner [expr {$top_mean * 1e9}] [expr {$block_mean * 1e9}] $registers \
          [expr {$reference_arrival * 1e9}] $hold_offset [llength $core_inputs]]
set_input_delay -add_delay -min $hold_offset -clock clk -reference_pin $reference $core_inputs
report_state block

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
report_state hold

# ===== Capacitance headroom ===================================================

# The violator list and count leave out a pin less than about 1 fF over its
# limit. The last pass of top-route-5 counted none, and sign-off found
# wire8633/X, a sg13g2_buf_1, at 300.7 fF against 300 fF. So the passes that
# only resize take every pin that keeps less than 2% of its limit and size
# its driver up one drive strength, round by round, until none is left.
# Sizing leaves each net's connections as they were. The other passes split
# the nets that are over.
proc near_limit_pins {share} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -max_count 1000 -digits 5
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit cap slack]
            && $slack < $share * $limit} {
            lappend found [list $name $limit $slack]
        }
    }
    return $found
}

proc next_drive_strength {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> stem strength]} {
        return ""
    }
    set best ""
    set best_strength 0
    foreach cell [get_lib_cells */${stem}_*] {
        if {[regexp "^${stem}_(\\d+)\$" [get_name $cell] -> size] && $size > $strength &&
            ($best eq "" || $size < $best_strength)} {
            set best [get_name $cell]
            set best_strength $size
        }
    }
    return $best
}

# A delay cell has no stronger size. In build G of top-route-7 hold8060, a
# sg13g2_dlygate4sd3_1 on a spine address bit, drove 300 fF against 300 fF,
# so such a driver gets a sg13g2_buf_4 at its pin. The buffer's net is
# estimated in the session, so the next round sees the driver relieved.
set upsized  0
set buffered 0
for {set round 0} {$::env(ECO_SIZING_ONLY) && $round < 5} {incr round} {
    set pins [near_limit_pins 0.02]
    if {[llength $pins] == 0} {
        break
    }
    foreach entry $pins {
        lassign $entry name limit slack
        set pin      [get_pins $name]
        set instance [get_cells -of_objects $pin]
        set master   [get_property $instance ref_name]
        set stronger [next_drive_strength $master]
        if {$stronger eq ""} {
            buffer_at_pin $pin sg13g2_buf_4 eco_headroom_$buffered
            puts [format "ECO no stronger cell than %s for %s, capacitance slack %.5f of %.3f pF: buffered at the pin" \
                $master $name $slack $limit]
            incr buffered
            continue
        }
        replace_cell $instance $stronger
        puts [format "ECO %s sized from %s to %s, capacitance slack %.5f of %.3f pF" \
            [get_full_name $instance] $master $stronger $slack $limit]
        incr upsized
    }
}
set left [llength [near_limit_pins 0.02]]
puts "ECO capacitance headroom: $upsized drivers sized, $buffered buffered at the pin, $left pins left under 2%"
report_state headroom
report_check_types -max_slew -max_capacitance -violators

if {[async_slack max] < 0.0} {
    error "The edits leave a recovery miss"
}

foreach name $reset_nets {
    unset_dont_touch [get_nets $name]
}

# ===== Partition edge diodes ==================================================

# The partition's abstract carries no antenna data, so the flow gives every
# net across a partition edge a diode at the gate it protects before global
# routing. A buffer that a later repair puts on such a net makes a new net
# to the partition pin or to the top gate, without one: in build O of
# release-1.1 the repair after global routing left load_slew11094 driving
# u_part_sw/upd_weight[8] over 60 um of the top's Metal4, and the stricter
# deck read the partition gate behind it at 205.7 against 200. So after the
# edits, each partition input whose net has no diode gets one beside the
# net's driver, and each top gate that a partition output drives and that
# has no diode of its net within 100 um gets one beside it. The deck credits
# a diode wherever the lower metals join it to the gate. A diode across the
# edge, where the flow places its own, was moved 76 um from the pin of
# u_part_sw/upd_addr[12] in a first run of this pass, and its branch took
# the pin's slew to 0.31 ns against the model's 0.30 ns.
source [file join $::env(PROJECT_ROOT) flow common diodes.tcl]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc net_diodes {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

proc diode_within {diodes x y distance} {
    foreach diode $diodes {
        lassign [$diode getLocation] diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $distance} {
            return 1
        }
    }
    return 0
}

# Each pass numbers its diodes on from those of the passes before.
proc free_diode_name {} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst eco_edge_diode_$index] ne "NULL"} {
        incr index
    }
    return eco_edge_diode_$index
}

set edge_diodes 0
foreach part [$block getInsts] {
    if {![[$part getMaster] isBlock] || [[$part getMaster] getName] ne "rast_part"} {
        continue
    }
    foreach iterm [$part getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set diodes [net_diodes $net]

        if {[$iterm isInputSignal]} {
            if {[llength $diodes]} {
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} {
                error "No top cell drives [$part getName]/[[$iterm getMTerm] getName]"
            }
            lassign [$driver getLocation] x y
            add_diode $block $diode_master $net [free_diode_name] $x $y
            puts "ECO edge diode on [$net getName] at [$part getName]/[[$iterm getMTerm] getName]"
            incr edge_diodes
            continue
        }

        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {$inst eq $part || ![$sink isInputSignal] ||
                [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            lassign [$inst getLocation] x y
            if {[diode_within $diodes $x $y [ord::microns_to_dbu 100]]} {
                continue
            }
            add_diode $block $diode_master $net [free_diode_name] $x $y
            puts "ECO edge diode on [$net getName] at [$inst getName]/[[$sink getMTerm] getName]"
            incr edge_diodes
        }
    }
}
puts "ECO partition edge diodes added: $edge_diodes"

# ===== Legalization ===========================================================

# New buffers can stand on a Steiner point inside a partition, so a cell may
# move as far as half a partition to the nearest row.
set eco_displacement {2500 200}

# Gates within 10% under the cumulative antenna limit get a diode, because
# the stricter deck reads some of them over it.
set eco_antenna_margin 10
source [file join $::env(PROJECT_ROOT) flow common eco_finish.tcl]
