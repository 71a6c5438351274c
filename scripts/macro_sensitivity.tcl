# openroad -no_init -exit scripts/macro_sensitivity.tcl, with FLOW_HOME, DEF,
# SPEF, MODE (func or shift), CORE_CLK_PERIOD, THREADS and OUT (a folder) in
# the environment. MACRO_CLOCK_TO_OUTPUT and MACRO_SETUP (ps) move the targets.
# Negative slack is a result here, not a failure: the script stops with an
# error only when it cannot time the layout or the derate does not take.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}
set mode $::env(MODE)
set out_dir $::env(OUT)

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {DEF SPEF} {
    if {![file readable $::env($name)]} {
        fail "no $name at $::env($name)"
    }
}
if {![file readable constraints/$mode.sdc]} {
    fail "no constraints for the mode $mode"
}
file mkdir $out_dir
set_thread_count $::env(THREADS)

# slow corner, as the flow reads it
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach part {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $part $vt].lib.gz
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_def $::env(DEF)

# The parasitics come ahead of the constraints, as in sign-off, because the
# port budgets take their reference register when the SDC is read.
set ::clock_tree_built 1
if {[catch {read_spef $::env(SPEF)} message]} {
    fail "the parasitics cannot be read: $message"
}
read_sdc constraints/$mode.sdc

set macro_cells [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
set macro_instances [get_cells -filter "ref_name =~ fake*"]
if {![llength $macro_instances]} {
    fail "the layout has no macro"
}

# library arcs of the macros at their own slews and loads, with no derate
set library_clock_to_output 0.0
set library_setup 0.0
foreach edge [concat {*}[get_timing_edges -of_objects $macro_instances]] {
    set role [$edge role]
    if {$role ni {setup {Reg Clk to Q}}} {
        continue
    }
    set value [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    if {$role eq "setup"} {
        set library_setup [expr {max($library_setup, $value)}]
    } else {
        set library_clock_to_output [expr {max($library_clock_to_output, $value)}]
    }
}
if {$library_clock_to_output <= 0 || $library_setup <= 0} {
    fail "no clock-to-output or setup arc found on the macros"
}

# The worst clock-to-output and setup of the macros as timed, from the worst
# read path of each macro and the worst path to every macro pin. A path's
# points begin at the macro output, so the clock-to-output is read from the
# report's line of it. Searches from the macro outputs are avoided, because
# in shift mode one did not finish in 40 minutes.
set macro_inputs [concat {*}[get_pins -of_objects $macro_instances -filter "direction == input"]]
set macro_names [dict create]
foreach instance $macro_instances {
    dict set macro_names [get_full_name $instance] 1
}

proc pin_or_port {name} {
    set pin [get_pins -quiet $name]
    expr {[llength $pin] ? $pin : [get_ports $name]}
}

proc macro_figures {reads} {
    set worst_reads [dict create]
    foreach read [lsort -real -decreasing -index 0 $reads] {
        dict set worst_reads [file dirname [lindex $read 1]] $read
    }
    set clock_to_output 0.0
    foreach read [dict values $worst_reads] {
        sta::redirect_string_begin
        report_checks -path_delay max -to [pin_or_port [lindex $read 2]] -format full_clock_expanded -digits 3
        set text [sta::redirect_string_end]
        foreach {line delay pin} [regexp -all -inline -line {^\s*([-0-9.]+)\s+[-0-9.]+ [\^v] \S+/(\w+)(?:\[\d+\])? \(fake\w+\)$} $text] {
            if {$pin ni {clk rclk wclk}} {
                set clock_to_output [expr {max($clock_to_output, $delay)}]
            }
        }
    }

    set setup 0.0
    set paths $reads
    foreach path [find_timing_paths -path_delay max -to $::macro_inputs -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$path check_role] eq "setup"} {
            set setup [expr {max($setup, [sta::time_sta_ui [$path margin]])}]
        }
        lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    return [list $clock_to_output $setup $paths]
}

# The worst path of every endpoint, in the form of scripts/endpoint_paths.tcl,
# the worst slack and failing endpoints of each path group, and the worst
# paths that start at a macro.
proc is_driver {pin} {
    set name [get_full_name $pin]
    expr {[string first / $name] >= 0 && [get_property $pin direction] eq "output"}
}

proc write_endpoints {file_name} {
    set file [open $file_name w]
    puts $file [join {endpoint startpoint group slack start cells cell_delay wire_delay arrival required} \t]
    set count 0
    set groups {}
    set reads {}
    foreach group [sta::path_group_names] {
        set worst {}
        set failing 0
        set ends 0
        foreach path [find_timing_paths -path_delay max -path_group [list $group] \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set points [get_property $path points]
            set start [get_property [lindex $points 0] arrival]
            set previous $start
            set cells 0
            set cell_delay 0.0
            set wire_delay 0.0
            foreach point [lrange $points 1 end] {
                set arrival [get_property $point arrival]
                if {[is_driver [get_property $point pin]]} {
                    incr cells
                    set cell_delay [expr {$cell_delay + $arrival - $previous}]
                } else {
                    set wire_delay [expr {$wire_delay + $arrival - $previous}]
                }
                set previous $arrival
            }
            set slack [get_property $path slack]
            set start_name [get_full_name [get_property $path startpoint]]
            set end_name [get_full_name [get_property $path endpoint]]
            if {[dict exists $::macro_names [file dirname $start_name]]} {
                lappend reads [list $slack $start_name $end_name]
            }
            puts $file [join [list $end_name $start_name \
                [string map {{ } _} $group] \
                [format %.1f $slack] [format %.1f $start] $cells [format %.1f $cell_delay] [format %.1f $wire_delay] \
                [format %.1f [sta::time_sta_ui [$path data_arrival_time]]] \
                [format %.1f [sta::time_sta_ui [$path data_required_time]]]] \t]
            incr ends
            if {$slack < 0} {
                incr failing
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$ends} {
            lappend groups [list $group $ends $worst $failing]
        }
        incr count $ends
    }
    puts $file "# endpoints $count"
    close $file
    if {!$count} {
        fail "no timed endpoint in the mode $::mode"
    }
    return [list $groups $reads]
}

# as constrained
lassign [write_endpoints $out_dir/endpoints_constrained.tsv] constrained_groups reads
lassign [macro_figures $reads] constrained_clock_to_output constrained_setup constrained_paths
if {![llength $constrained_paths]} {
    fail "no timed path leaves or enters a macro"
}

# Derate factors that take the worst library arc to the targets. The early
# delay derate of the constraints stays, because only setup is timed here.
set target_clock_to_output [expr {[info exists ::env(MACRO_CLOCK_TO_OUTPUT)] ? $::env(MACRO_CLOCK_TO_OUTPUT) : 316.0}]
set target_setup [expr {[info exists ::env(MACRO_SETUP)] ? $::env(MACRO_SETUP) : 73.0}]
set delay_factor [expr {$target_clock_to_output / $library_clock_to_output}]
set check_factor [expr {$target_setup / $library_setup}]
set_timing_derate -late $delay_factor -cell_delay $macro_cells
set_timing_derate -late $check_factor -cell_check $macro_cells

# with the sensitivity derate
lassign [write_endpoints $out_dir/endpoints.tsv] groups reads
lassign [macro_figures $reads] clock_to_output setup paths

set figures [open $out_dir/figures.txt w]
foreach channel [list stdout $figures] {
    puts $channel "mode $mode at SS, [join [lmap clock [all_clocks] {format "%s %g ps" [get_name $clock] [get_property $clock period]}] {, }]"
    puts $channel "layout $::env(DEF)"
    puts $channel [format "%-28s %10s %12s %12s" "macro figure (ps)" library constrained sensitivity]
    puts $channel [format "%-28s %10.1f %12.1f %12.1f" "worst clock to output" \
        $library_clock_to_output $constrained_clock_to_output $clock_to_output]
    puts $channel [format "%-28s %10.1f %12.1f %12.1f" "worst setup" $library_setup $constrained_setup $setup]
    puts $channel "endpoints whose worst path starts at a macro: [llength $reads]"
    puts $channel [format "derate factors: cell delay %.4f, cell check %.4f (targets %.0f and %.0f ps)" \
        $delay_factor $check_factor $target_clock_to_output $target_setup]
    puts $channel ""
    puts $channel [format "%-16s %8s %12s %9s %12s %9s" "path group" endpoints constrained failing sensitivity failing]
    foreach entry $groups {
        lassign $entry group ends worst failing
        set before [lsearch -inline -index 0 $constrained_groups $group]
        puts $channel [format "%-16s %8d %12.1f %9d %12.1f %9d" $group $ends \
            [lindex $before 2] [lindex $before 3] $worst $failing]
    }
}
close $figures

# A derate that missed the macros leaves their figures where the
# constraints put them, so the targets must be reached within 1 ps. A mode
# that times no read path shows the setup alone.
if {abs($setup - $target_setup) > 1.0 || ([llength $reads] && abs($clock_to_output - $target_clock_to_output) > 1.0)} {
    fail [format "the derate did not take: clock to output %.1f ps, setup %.1f ps" $clock_to_output $setup]
}

# the five worst paths that leave a macro or end at one, in full
set report $out_dir/macro_paths.rpt
file delete $report
foreach entry [lrange [lsort -real -index 0 $paths] 0 4] {
    report_checks -path_delay max -to [pin_or_port [lindex $entry 2]] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}
puts "five worst macro paths: $report"
