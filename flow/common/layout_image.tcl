# -----------------------------------------------------------------------------
# layout_image.tcl
# Small PNG picture of a placed database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set settings [read_settings $::env(LAYOUT_SETTINGS)]

# OpenROAD's own save_image writes no file on this machine, so the database
# goes to KLayout as DEF with the LEF views and the kit's layer colours.
read_db $::env(LAYOUT_ODB)
set picture_def [file join $::env(LAYOUT_WORK) [file rootname [file tail $::env(LAYOUT_PNG)]].def]
write_def $picture_def

set ::env(LAYOUT_DEF)  $picture_def
set ::env(LAYOUT_LEFS) [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] [dict get $settings ADDITIONAL_LEFS]]
set ::env(LAYOUT_MAP)  [file join [dict get $settings PLATFORM_DIR] sg13g2.map]
set ::env(LAYOUT_LYP)  [file join [dict get $settings PLATFORM_DIR] sg13g2.lyp]
exec klayout -zz -r [file join [file dirname [info script]] layout_image.py] >@ stdout 2>@ stderr
file delete $picture_def
