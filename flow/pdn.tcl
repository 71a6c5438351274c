set build $::env(FLOW_BUILD)
read_db $build/2_2_scan.odb
source flow/libs.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, M5 and M6 straps, and an M8 and M9 mesh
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
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 reaches the mesh where it crosses M9, since M8 runs parallel to it.
# The cut pitch is set because pdngen's default arrays break the V6 and V8
# spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the macros' supply stripes run on M4 along their width, under the M5 straps
define_pdn_grid -name macros -macro -voltage_domains CORE \
    -cells {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} \
    -orient {R0 MY} \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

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
