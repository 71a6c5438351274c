[tasks]
prove
free_answers
end_never

[options]
mode prove
free_answers: expect fail
end_never: expect fail

[engines]
abc pdr

[script]
prove: read_slang --top dispatch_load_end return_dispatch.sv load_end_watch.sv dispatch_load_end.sv
# answers not tied to queries must fail, and so must the claim that no load ever ends
free_answers: read_slang -G FREE_ANSWERS=1 --top dispatch_load_end return_dispatch.sv load_end_watch.sv dispatch_load_end.sv
end_never: read_slang -G END_NEVER=1 --top dispatch_load_end return_dispatch.sv load_end_watch.sv dispatch_load_end.sv
prep -top dispatch_load_end
setundef -zero -init

[files]
return_dispatch.sv
load_end_watch.sv
dispatch_load_end.sv
