[tasks]
same_outputs
registers
memories
codewords_low
codewords_second
codewords_third
codewords_high
accepted_seq
base_written
base_unused
seq_always

[options]
mode prove
depth 1
seq_always: mode bmc
seq_always: depth 5
seq_always: expect fail

[engines]
same_outputs: smtbmc yices
registers: smtbmc yices
memories: smtbmc yices
codewords_low: smtbmc yices
codewords_second: smtbmc yices
codewords_third: smtbmc yices
codewords_high: smtbmc yices
accepted_seq: smtbmc yices
base_written: smtbmc yices
base_unused: smtbmc yices
seq_always: abc bmc3

[script]
same_outputs: read_slang -G PART=0 --top scoreboard_base_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv scoreboard_base_miter.sv
registers: read_slang -G PART=1 --top scoreboard_base_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv scoreboard_base_miter.sv
memories: read_slang -G PART=2 --top scoreboard_base_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv scoreboard_base_miter.sv
codewords_low: read_slang -G PART=3 --top scoreboard_base_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv scoreboard_base_miter.sv
codewords_second: read_slang -G PART=4 --top scoreboard_base_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv scoreboard_base_miter.sv
codewords_third: read_slang -G PART=5 --top scoreboard_base_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv scoreboard_base_miter.sv
codewords_high: read_slang -G PART=6 --top scoreboard_base_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv scoreboard_base_miter.sv
accepted_seq: read_slang -G PART=7 --top scoreboard_base_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv scoreboard_base_miter.sv
base_written: read_slang -G PART=8 --top scoreboard_base_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv scoreboard_base_miter.sv
base_unused: read_slang -G PART=9 --top scoreboard_base_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv scoreboard_base_miter.sv
# query_seq compared in every cycle must fail, shown with the base of entry 15 reset to 1
seq_always: read_slang -G SEQ_ALWAYS=1 --top scoreboard_base_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_reset_one.sv scoreboard_base_miter.sv
prep -top scoreboard_base_miter
cd scoreboard_base_miter
# the scoreboard's own checks watch its neighbours, whose outputs are free here
chformal -remove u_design.* u_mutant.*
# both page macros go, and the copies share one free read data
delete u_design.u_pages u_mutant.u_pages
connect -set u_mutant.memory_read_data u_design.memory_read_data
setundef -undriven -anyseq
cd
memory_map
# both copies start from zeros, as the mutant analysis does
setundef -zero -init

[files]
fold_pkg.sv
fold_scoreboard.sv
fold_scoreboard_mutant.sv
fold_scoreboard_reset_one.sv
scoreboard_base_miter.sv
