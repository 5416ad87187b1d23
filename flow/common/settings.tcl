# -----------------------------------------------------------------------------
# settings.tcl
# Reads flow settings dumped by make print-NAME
# -----------------------------------------------------------------------------

# Lines "NAME: value" into a dictionary. A missing or empty file is an error,
# so a check never runs on settings it could not read.
proc read_settings {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "No flow settings in $path"
    }
    set settings [dict create]
    set channel  [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^([A-Z0-9_]+): ?(.*)$} $line -> name value]} {
            dict set settings $name [string trim $value]
        }
    }
    close $channel
    return $settings
}
