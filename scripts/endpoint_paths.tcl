# The worst setup path to every endpoint, one line each, for
# scripts/path_classes.py. LAYOUT is a placed, clocked or routed .odb of the
# flow (CLOCKED=1 for the last two, and SPEF for a routed one), and
# GLOBAL_ROUTE=1 routes it globally as well.
read_db $::env(LAYOUT)
source flow/libs.tcl
set clocked [expr {[info exists ::env(CLOCKED)] && $::env(CLOCKED)}]
if {$clocked} {
    set ::clock_tree_built 1
}
set_routing_layers -signal M2-M7 -clock [expr {$clocked ? "M5-M7" : "M2-M7"}]

# A routed layout's parasitics come ahead of the constraints, as in sign-off,
# because the port budgets take their reference register when the SDC is read.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    read_sdc constraints/func.sdc
} else {
    read_sdc constraints/func.sdc
    estimate_parasitics -placement
}

# a top-level port met after the start is the path's output
proc is_driver {pin} {
    set name [get_full_name $pin]
    expr {[string first / $name] >= 0 && [get_property $pin direction] eq "output"}
}

# Arrivals split into the start (clock to output, or the port's delay, with
# the clock's latency where the trees are built), cell stages and wires. The
# rest of the period is the setup time, uncertainty and, for ports, the
# output delay.
proc write_paths {file paths group} {
    set count 0
    foreach path $paths {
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
        puts $file [join [list \
            [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]] \
            [string map {{ } _} $group] \
            [format %.1f [get_property $path slack]] \
            [format %.1f $start] $cells [format %.1f $cell_delay] [format %.1f $wire_delay] \
            [format %.1f [get_property $path arrival]] [format %.1f [get_property $path required]]] \t]
        incr count
    }
    return $count
}

set header [join {endpoint startpoint group slack start cells cell_delay wire_delay arrival required} \t]
set out [open $::env(OUT) w]
puts $out $header
set count 0
foreach group [sta::path_group_names] {
    incr count [write_paths $out [find_timing_paths -path_delay max -path_group [list $group] \
        -group_path_count 1000000 -endpoint_path_count 1] $group]
}
puts $out "# endpoints $count"
close $out

# The read paths of the macros, each to its worst endpoint, which the
# endpoints' own worst paths above can hide.
set out [open [file rootname $::env(OUT)].reads.tsv w]
puts $out $header
set count 0
foreach macro [get_cells -filter "ref_name =~ fake*"] {
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    foreach path [find_timing_paths -path_delay max -from $outputs -group_path_count 1000000 -endpoint_path_count 1] {
        incr count [write_paths $out [list $path] [get_name [get_property $path endpoint_clock]]]
    }
}
puts $out "# endpoints $count"
close $out

if {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
    global_route -allow_congestion -congestion_report_file $::env(OUT).congestion.rpt -verbose
}
