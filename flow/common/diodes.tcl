# -----------------------------------------------------------------------------
# diodes.tcl
# Antenna diode placement beside a pin
# -----------------------------------------------------------------------------

# The diode is placed at (x, y) in database units and left for the caller's
# legalization to move onto a free site.
proc add_diode {block master net name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
