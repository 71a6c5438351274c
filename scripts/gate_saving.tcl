# openroad -no_init -exit scripts/gate_saving.tcl, with SIGNOFF (a sign-off
# output folder whose power check has run) and OUT (a file) in the environment.
set signoff $::env(SIGNOFF)

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

set power_script $signoff/power/power.tcl
foreach file [list $power_script $signoff/power/ports.sdc $signoff/power/instances.tsv] {
    if {![file readable $file]} {
        fail "no $file: the folder holds no power check"
    }
}

# the power check's own inputs, taken from its script
namespace eval ::so {}
set source [open $power_script]
foreach line [split [read $source] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
        eval $line
    }
}
close $source
foreach name {libs odb spef annotate} {
    if {![info exists ::so::$name]} {
        fail "$power_script sets no $name"
    }
}
foreach file [list {*}$::so::libs $::so::odb $::so::annotate] {
    if {![file readable $file]} {
        fail "no $file"
    }
}

foreach lib $::so::libs {
    read_liberty $lib
}
read_db $::so::odb

# the five ingress gates
set gates {
    u_return_ingress.u_dispatch.u_load_gate.u_cell  "return dispatcher load_data"
    u_host_ingress.u_parser.u_data_gate.u_cell      "host parser data"
    u_host_ingress.u_write.u_beat_gate.u_cell       "host write beat_data, last"
    u_host_ingress.u_write.u_write_gate.u_cell      "host write write_data, address"
    u_return_ingress.u_write.u_write_gate.u_cell    "return write write_data, address"
}
foreach {name label} $gates {
    if {![llength [get_cells -quiet $name]]} {
        fail "the layout has no gate $name"
    }
}

if {$::so::spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
    read_spef $::so::spef
    sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
source $::so::annotate

# The gate's tree down to its flops, through clock buffers and inverters.
# Anything else on a gated net stops the script, because its power would
# be left out.
proc gated_tree {gate} {
    set buffers {}
    set flops {}
    set pins [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    set todo $pins
    while {[llength $todo]} {
        set driver [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            lappend pins $load
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                lappend buffers $cell
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend pins $output
                lappend todo $output
            } elseif {[regexp {^(SDF|DFF)} $master] && [get_property $load lib_pin_name] eq "CLK"} {
                lappend flops $cell
            } else {
                fail "the gated clock of [get_full_name $gate] reaches [get_full_name $load] ($master)"
            }
        }
    }
    return [list $buffers $flops $pins]
}

# internal, switching and leakage of some instances, in W
proc power_of {cells} {
    set sum {0.0 0.0 0.0}
    foreach cell $cells {
        lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
        set sum [lmap total $sum part [list $internal $switching $leakage] {expr {$total + $part}}]
    }
    return $sum
}

proc total {parts} {
    tcl::mathop::+ {*}$parts
}

# the check's own table, to prove that this session computes what it did
set table [open $signoff/power/instances.tsv]
gets $table
set signoff_watts [dict create]
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set signoff_watts [lindex $fields 0] [lindex $fields 5]
}
close $table

# as run, every gate before any activity changes, because a change makes
# the next query recompute the power of the whole design
set trees {}
foreach {name label} $gates {
    set gate [get_cells $name]
    lassign [gated_tree $gate] buffers flops pins
    if {![llength $flops]} {
        fail "$name clocks no flop"
    }
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    foreach pin [list $clock_pin {*}$pins] {
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            fail "[get_full_name $pin] has no simulated activity"
        }
    }
    set clock_activity [lrange [get_property $clock_pin activity] 0 1]
    set clocked [expr {[lindex [get_property [lindex $pins 0] activity] 0] / [lindex $clock_activity 0]}]
    set gate_power [power_of $gate]
    set buffer_power [power_of $buffers]
    set flop_power [power_of $flops]
    set listed_watts 0.0
    foreach cell [list $gate {*}$buffers {*}$flops] {
        set listed_watts [expr {$listed_watts + [dict get $signoff_watts [get_full_name $cell]]}]
    }
    lappend trees [list $label $gate $buffers $flops $pins $clock_activity $clocked \
        $gate_power $buffer_power $flop_power $listed_watts]
}

# Clocked in every cycle: every pin of the gated nets takes the activity of
# the gate's clock input. The gate cell itself would not be there, so of its
# power only the switching of its output net counts, as wire. The data pins
# keep their simulated activity, and the enable multiplexers that ungated
# flops would need are not counted.
foreach tree $trees {
    lassign $tree label gate buffers flops pins clock_activity
    foreach pin $pins {
        sta::set_power_pin_activity $pin {*}$clock_activity
    }
}

set rows {}
set table_watts 0.0
foreach tree $trees {
    lassign $tree label gate buffers flops pins clock_activity clocked gate_power buffer_power flop_power listed_watts
    set wire_power [lindex [power_of $gate] 1]
    set ungated_buffer_power [power_of $buffers]
    set ungated_flop_power [power_of $flops]
    if {[total $ungated_flop_power] <= [total $flop_power]} {
        fail "the flops behind [get_full_name $gate] draw no more clocked in every cycle: the activity did not take"
    }
    set gated [expr {[total $gate_power] + [total $buffer_power] + [total $flop_power]}]
    set ungated [expr {$wire_power + [total $ungated_buffer_power] + [total $ungated_flop_power]}]
    lappend rows [list $label [llength $flops] [llength $buffers] $clocked \
        [total $gate_power] [total $buffer_power] [total $flop_power] $gated \
        [expr {$wire_power + [total $ungated_buffer_power]}] [total $ungated_flop_power] $ungated \
        [expr {$ungated - $gated}]]
    set table_watts [expr {$table_watts + $listed_watts}]
}
set sums [lmap column [lrange [lindex $rows 0] 1 end] {expr 0}]
foreach row $rows {
    set sums [lmap sum $sums value [lrange $row 1 end] {expr {$sum + $value}}]
}
lset sums 2 {}

set session [lindex $sums 6]
if {abs($table_watts - $session) > 1e-3 * $table_watts} {
    fail [format "this session gives the trees %.4f mW as run, and the power check %.4f mW" \
        [expr {$session * 1e3}] [expr {$table_watts * 1e3}]]
}

set file [open $::env(OUT) w]
set row_format "%-34s %6s %5s %7s | %7s %7s %7s %7s | %9s %7s %7s | %7s"
foreach channel [list stdout $file] {
    puts $channel "power check of $signoff, layout $::so::odb"
    puts $channel [format $row_format gate flops bufs clocked gate tree flops gated "tree,wire" flops ungated saving]
    foreach row [list {*}$rows [list total {*}$sums]] {
        set numbers [lmap watts [lrange $row 4 end] {format %.4f [expr {$watts * 1e3}]}]
        set share [lindex $row 3]
        puts $channel [format $row_format {*}[lrange $row 0 2] [expr {$share eq "" ? "" : [format %.3f $share]}] \
            {*}$numbers]
    }
    puts $channel "Power in mW at the power check's corner on its workload. Clocked is the gated clock's toggle rate\
over the clock's. Gated is the gate, the clock buffers behind it and the flops as run, ungated the same\
buffers and flops with the gated nets at the clock's rate and the gate's output net as wire, without the\
gate cell. As run, the trees draw [format %.4f [expr {$session * 1e3}]] mW here and\
[format %.4f [expr {$table_watts * 1e3}]] mW in the power check's table."
}
close $file
