# commands of the place-and-route tool that OpenROAD lacks, behind the names
# that flow/route.tcl calls

# global-route estimates drawn from the extraction rules
proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# repair of slew, setup and hold on extracted wires, rerouting and extracting
# again after each round
proc repair_on_extracted_wires {hold_margin slew_margin rules} {
    repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
        -design_args [list -slew_margin $slew_margin] \
        -extract_args [list -ext_model_file $rules]
}
