set build $::env(FLOW_BUILD)
read_db $build/2_2_scan.odb
source flow/libs.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, M5, M6 and M7 straps, and an M8 and M9 mesh
# whose straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# both nets cross every macro, the narrowest being 8.36 um wide
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 \
    -width $::env(GRID_M6_WIDTH) \
    -spacing $::env(GRID_M6_SPACING) \
    -pitch $::env(GRID_M6_PITCH) \
    -offset $::env(GRID_M6_OFFSET)
# M7 joins the horizontal M6 straps to the horizontal M8 straps at every
# crossing; 0.544 um is the widest M7 that the deck allows (M7.W.2)
add_pdn_stripe -grid core -layer M7 \
    -width $::env(GRID_M7_WIDTH) \
    -spacing $::env(GRID_M7_SPACING) \
    -pitch $::env(GRID_M7_PITCH) \
    -offset $::env(GRID_M7_OFFSET)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The cut pitches are set because pdngen's default arrays put V6 and V7 cuts
# 34 nm apart, where the deck wants 45 nm (V6.S.1-2-3), and break the V8
# spacing too.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the macros' supply stripes run on M4 along their width, under the M5 straps
define_pdn_grid -name macros -macro -voltage_domains CORE \
    -cells {fakeram_256x128} \
    -orient {R0 MY} \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

# The two-clock buffers (8.36 um wide) and the scoreboard macro draw up
# to 7.4 mW each, which the core's 0.12 um M5 straps at 5.4 um carried with a
# drop over 3%: they get wide M5 straps of their own, joined to the M6 straps.
# No halo, so that the core straps still reach the rows beside them.
define_pdn_grid -name narrow_macros -macro -voltage_domains CORE \
    -cells {fakeram7_128x64 fakeregfile_128x64} \
    -orient {R0 MY} \
    -halo {0 0}
add_pdn_stripe -grid narrow_macros -layer M5 \
    -width $::env(MACRO_M5_WIDTH) -spacing 0.216 -pitch $::env(MACRO_M5_PITCH) -offset 0.3
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M6}

pdngen -failed_via_report $build/pdn_failed_vias.txt

# the M4 to M5 vias on each macro's supply pins
set report [open $build/pdn.txt w]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set cuts 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                set via [$wire getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
                    continue
                }
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    incr cuts
                }
            }
        }
        puts $report "[$inst getName] $net_name $cuts"
        if {$cuts == 0} {
            error "macro [$inst getName] has no $net_name via from M4 to M5"
        }
    }
}
close $report

write_db $build/2_3_pdn.odb
write_def $build/2_3_pdn.def
