# Flat timing of the routed netlist in the timing model's terms, for scripts/check_views_liberty.py
# Environment: VIEWS_DB, VIEWS_SPEF, VIEWS_CORNER, CHECK_SDC (standalone SDC of the mode), CHECK_OUT
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set_thread_count $threads

suppress_message STA 1212
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _$::env(VIEWS_CORNER)_] $lib]
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The model's terms: no port delays, external loads or derates, and an ideal edge at each clock port.
# Uncertainty is no part of an arc either.
foreach command {set_input_delay set_output_delay set_load set_timing_derate set_clock_uncertainty} {
    rename $command skipped_$command
    proc $command {args} {}
}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set ports [lmap port [lindex $args end] { if {[get_full_name $port] in $sources} continue; set port }]
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(CHECK_SDC)
foreach command {set_input_delay set_output_delay set_load set_timing_derate set_clock_uncertainty} {
    rename $command {}
    rename skipped_$command $command
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set handle [open $::env(CHECK_OUT) w]
proc ps {seconds} {
    format %.4f [expr {$seconds * 1e12}]
}

# Inputs: each port clock launches every input at time 0 with no external delay. The margin of each checked
# endpoint is then data - clock latency + setup for setup, and clock latency - data + hold for hold.
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
set launch_clocks [lmap clock [all_clocks] { if {[get_property $clock is_generated]} continue; set clock }]
foreach launch $launch_clocks {
    set_input_delay 0 -clock $launch $inputs
    foreach port $inputs {
        set name [get_full_name $port]
        foreach {side check} {max setup min hold} {
            foreach edge {rise fall} {
                foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 10000000 \
                        -endpoint_path_count 1] {
                    set clock_edge [$end target_clk_edge]
                    if {$clock_edge eq "NULL"} {
                        continue
                    }
                    set data [$end data_arrival_time]
                    set latency [$end target_clk_delay]
                    set margin [$end margin]
                    set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
                    # A set_max_delay end with no register check behind it is a bound only
                    set kind [expr {[$end is_check] ? "check" : ([$end is_path_delay] ? "bound" : "other")}]
                    set clock_rf [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}]
                    puts $handle [format "input %s %s %s %s %s %s %s %s" $name $check $edge [get_name $launch] \
                        [get_name [$end target_clk]] $clock_rf $kind [ps $value]]
                }
            }
        }
    }
    unset_input_delay -clock $launch $inputs
}

# Outputs: the latest and earliest arrival of each clock edge at the port, with the edge's time from the clock's
# waveform, which for a generated clock is the time of the master edge that it follows
sta::update_generated_clks
set edge_times [dict create]
foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    dict set edge_times [get_name $clock] ^ $rise
    dict set edge_times [get_name $clock] v $fall
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
        foreach side {max min} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock mark]} {
                    continue
                }
                puts $handle [format "output %s %s %s %s %s %s %s" $name $edge $side [ps [$path arrival]] $clock \
                    [expr {$mark eq "^" ? "rise" : "fall"}] [ps [dict get $edge_times $clock $mark]]]
            }
            $paths finish
        }
    }
}

close $handle

# Clock ports: insertion delay to the registers
report_clock_latency -digits 4 > $::env(CHECK_OUT).latency
