# -----------------------------------------------------------------------------
# eco_shift.tcl
# Shift-mode hold and removal misses of the routed top
# -----------------------------------------------------------------------------

set ::eco_sdc $::env(SHIFT_SDC)
source [file join $::env(PROJECT_ROOT) flow rast_top eco_load.tcl]

# ===== Endpoints ==============================================================

# Only the scan data inputs and the reset pins are listed. Their shift-mode
# paths carry no function, and in functional mode the scan inputs are
# unselected and the reset pins are timed against the synchronized reset, so
# a delay cell in front of them costs the functional paths nothing. Every
# other hold miss is left to the functional repair.
#
# Their margin is wider than the functional repair's. Flat timing counts the
# top's port budgets from the mean clock arrival over both levels' registers
# and read the shift-mode path from rst_n to the reset synchronizer 0.08 ns
# worse than sign-off did, at -0.03 ns where sign-off read +0.05 ns.
set margin $::env(ECO_SHIFT_MARGIN)
set found  [dict create]
foreach group {asynchronous clk ctrl_clk} {
    foreach path_end [find_timing_paths -path_delay min -path_group $group -group_path_count 10000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin lib_pin_name] ni {SCD RESET_B}} {
            continue
        }
        set name  [get_full_name $pin]
        set slack [get_property $path_end slack]
        if {![dict exists $found $name] || $slack < [dict get $found $name]} {
            dict set found $name $slack
        }
    }
}

set listing [open $::env(ECO_SHIFT_ENDPOINTS) w]
dict for {name slack} $found {
    puts $listing [format "%s %.4f" $name $slack]
}
close $listing
puts "Shift-mode endpoints under $margin ns: [dict size $found]"
