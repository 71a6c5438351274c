# openroad -no_init -exit scripts/clock_arrivals.tcl, with FLOW_HOME, DEF,
# SPEF, MODE, CORNER (SS, FF or TT), SDC_DIR and OUT in the environment.
# Writes one line a clock sink: tree, kind, pin, early and late arrival in ps.
# A sink that the timer gives no rising edge is written with the kind untimed.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set macros {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach part {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $part $vt $corner].lib.gz
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$::env(MODE).sdc
read_spef $::env(SPEF)

set block [ord::get_db_block]

# The sinks of each tree, traced from its test clock mux through buffers
# and clock gates. The mux is the one cell that the functional clock port
# drives, behind the port's buffer.
proc tree_sinks {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set loads [lsort -unique [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
        }]]
        if {[llength $loads] != 1} {
            error "$port drives [llength $loads] cells, not its clock mux alone"
        }
        set mux [$::block findInst [lindex $loads 0]]
        set net [[$mux findITerm Y] getNet]
        if {![string match BUF* [[$mux getMaster] getName]]} {
            break
        }
    }
    set todo [list $net]
    set sinks {}
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend sinks [list macro $iterm]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                lappend todo [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend todo [[$inst findITerm GCLK] getNet]
                }
            } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                lappend sinks [list register $iterm]
            } else {
                error "the tree of $port reaches [$inst getName] ([$master getName])"
            }
        }
    }
    return $sinks
}

set out [open $::env(OUT) w]
foreach port {core_clk chan_clk host_clk} {
    foreach sink [tree_sinks $port] {
        lassign $sink kind iterm
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        sta::redirect_string_begin
        report_arrival -digits 3 [get_pins $name]
        set text [sta::redirect_string_end]
        # a sink without a rising arrival is written as untimed, and the check fails on it
        if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            puts $out [join [list $port untimed $name - -] \t]
            continue
        }
        puts $out [join [list $port $kind $name $early $late] \t]
    }
}
close $out
