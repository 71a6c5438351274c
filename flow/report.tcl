# setup slack by path group: the clocks, the crossings and resets under
# set_max_delay (path delay) and the asynchronous pins
set report [open $build/timing.txt w]
foreach group {core_clk chan_clk host_clk {path delay} asynchronous} {
    with_output_to_variable text {
        report_checks -path_delay max -path_group [list $group] -format end \
            -group_path_count 1000000 -endpoint_path_count 1
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {![regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        error "no timed path in group $group"
    }
    puts $report [format "%-12s wns %7.1f ps  tns %9.1f ps  failing %d" $group [expr {min(0.0, $worst)}] $total $failing]
    puts $report [format "%-12s worst slack %.1f ps" $group $worst]
}

# cells by kind and threshold voltage
set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} {
        dict incr counts taps
    } elseif {[[$inst getMaster] isBlock]} {
        dict incr counts macros
    } else {
        dict incr counts cells
        if {[regexp {^(BUF|HB)} $master]} {
            dict incr counts buffers
        }
        if {[regexp {^SDF} $master]} {
            dict incr counts scan_flops
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
            dict incr counts $vt
        }
    }
}
set cells [dict get $counts cells]
puts $report "cells $cells, buffers [dict get $counts buffers], scan flops [dict get $counts scan_flops], taps [dict get $counts taps], macros [dict get $counts macros]"
foreach vt {R L SL} {
    set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
    puts $report [format "%s Vt %d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/paths.txt
report_checks -path_delay max -format end -group_path_count 50 > $build/ends.txt
report_design_area > $build/area.txt
