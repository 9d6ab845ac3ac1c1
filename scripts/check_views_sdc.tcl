# Endpoints and their worst slack on the routed layout, under the sign-off SDC or a standalone SDC of the views
# Environment: VIEWS_DB, VIEWS_SPEF, VIEWS_CORNER, CHECK_SDC, CHECK_OUT; CHECK_MODE only for the sign-off SDC
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set_thread_count $threads

suppress_message STA 1212
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _$::env(VIEWS_CORNER)_] $lib]
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The sign-off SDC as sign-off reads it: mode in the environment, the tree built, the port helper loaded
if {[info exists ::env(CHECK_MODE)]} {
    set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
    set ::env(SIGNOFF_CORNER) $::env(VIEWS_CORNER)
    set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $::env(VIEWS_CORNER)]
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    source $::env(CHECK_SDC)
} else {
    read_sdc $::env(CHECK_SDC)
}

set handle [open $::env(CHECK_OUT) w]
foreach {side check} {max setup min hold} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        puts $handle [format "%s %s %s %.3f" $check [get_full_name [$end pin]] $clock [expr {[$end slack] * 1e12}]]
    }
}
close $handle
