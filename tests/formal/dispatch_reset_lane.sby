[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top dispatch_reset_lane return_dispatch.sv return_dispatch_mutant.sv dispatch_reset_lane.sv
prep -top dispatch_reset_lane
# both copies start from zeros, as the mutant analysis does
setundef -zero -init

[files]
return_dispatch.sv
return_dispatch_mutant.sv
dispatch_reset_lane.sv
