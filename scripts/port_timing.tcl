# openroad -no_init -exit scripts/port_timing.tcl, with FLOW_HOME, CORNER (SS or FF),
# OUT and either DEF and SPEF (the routed block, flat) or MODEL, ABSTRACT,
# WRAPPER and WRAPPER_SDC (the block's timing model and LEF in a wrapper).
# Writes the worst setup and hold slack of every port in ps, and for the flat
# block the early and late arrival of each clock at its reference pin.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set macros {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}
set flat [info exists ::env(DEF)]
set_thread_count 4

# libraries
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach part {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $part $vt $corner].lib.gz
    }
}

# design, with the parasitics ahead of the constraints as in sign-off
if {$flat} {
    foreach macro $macros {
        read_liberty $lib_dir/$macro.lib
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_def $::env(DEF)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
} else {
    read_liberty $::env(MODEL)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(ABSTRACT)
    read_verilog $::env(WRAPPER)
    link_design fold_engine_wrapper
    read_sdc $::env(WRAPPER_SDC)
}

# The worst slack of a port over the paths of the clocks' own groups. Paths
# under the resets' max-delay bounds form a group of their own, which the
# timing models leave out, so they are not compared.
proc clocked_slack {port delay} {
    set worst ""
    set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    foreach clock [all_clocks] {
        foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay \
                -path_group [get_name $clock]] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        set worst [get_property [get_ports $port] [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    }
    return $worst
}

set out [open $::env(OUT) w]
foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] { get_full_name $object }]] {
    set setup [clocked_slack $port max]
    set hold [clocked_slack $port min]
    puts $out [join [list port $port $setup $hold] \t]
}

# Arrivals at the reference pins: early and late of the rising edge, after
# the clock's own edge. An input delay counts from the late one at setup and
# the early one at hold, an output delay the other way round.
if {$flat} {
    foreach name [array names ::clock_arrival::chosen] {
        lassign [split $name ,] clock label
        set vertex [lindex [$::clock_arrival::chosen($name) vertices] 0]
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                lassign $key found_clock found_corner edge
                if {$found_clock eq $clock && $edge eq "rise"} {
                    puts $out [join [list reference $clock $label $side [sta::time_sta_ui $time]] \t]
                }
            }
        }
    }
}
close $out
