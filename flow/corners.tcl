set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $::env(FLOW_THREADS)

# slow and fast corners, regular Vt first as in synthesis. The macros have a
# typical view alone, so the same file serves both corners.
if {![info exists corner_tags]} {
    set corner_tags {slow SS fast FF}
}
define_corners {*}[dict keys $corner_tags]
set corner_libs {}
foreach {corner tag} $corner_tags {
    foreach vt {RVT LVT SLVT} {
        foreach file [list \
                asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
                asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $lib_dir/$file
            dict lappend corner_libs $corner $lib_dir/$file
        }
    }
    foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
        dict lappend corner_libs $corner $lib_dir/$macro.lib
    }
}

# wire values
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The technology LEF gives the cuts no resistance, so extraction would take
# every via as a short, and the clock chain of lane 2's first bank read 20 ps
# earlier at SS than in sign-off's extraction, which counts them. The cuts
# take the kit's via values, in ohms.
set wire_values [open $platform/setRC.tcl]
foreach line [split [read $wire_values] \n] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $wire_values

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDFL* ICG*}

# Both modes at every corner, the scenes named by the corners being those of
# func. The other modes' scenes come before their constraints, which measure
# the mean clock arrival on them.
if {![info exists mode_sdcs]} {
    set mode_sdcs {func constraints/func.sdc shift constraints/shift.sdc}
}
foreach mode [dict keys $mode_sdcs] {
    set_mode $mode
    if {$mode ne "func"} {
        dict for {corner libs} $corner_libs {
            define_scene ${mode}_$corner -mode $mode -liberty $libs
        }
    }
}
proc read_modes {} {
    dict for {mode sdc} $::mode_sdcs {
        read_sdc -mode $mode $sdc
    }
}
read_modes
set_mode func
