# ============================================================================
# inputs.tcl : settings and files that a view script needs
# ============================================================================

# Stops the script on a setting that is unset or empty, or on a named
# setting whose file does not exist.
proc require_settings {names {files {}}} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "FAIL  $name is not set"
            exit 1
        }
    }
    foreach name $files {
        if {![file exists $::env($name)]} {
            puts "FAIL  no file $::env($name)"
            exit 1
        }
    }
}
