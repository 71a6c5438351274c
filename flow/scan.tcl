set build $::env(FLOW_BUILD)
read_db $build/2_1_floorplan.odb
source flow/libs.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Every DFFHQN becomes the SDFH of its drive and Vt. Both store the inverse
# of D on QN, so the function stays. The reset synchronizers keep their
# asynchronous flops, which have no scan twin.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$old_master getName] -> drive vt]} {
        continue
    }
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$new_master eq "NULL"} {
        error "no scan flop for [$old_master getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    # each flop shifts its own output until placement orders the chains
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "swapped $swapped flops for scan flops"

write_db $build/2_2_scan.odb
write_def $build/2_2_scan.def
