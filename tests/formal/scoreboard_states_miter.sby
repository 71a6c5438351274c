[tasks]
same_outputs
registers
memories
codewords_low
codewords_second
codewords_third
codewords_high
conditions
ring
behind
busy
freed
sensed
looks
loads
watch
no_lane

[options]
mode prove
depth 1
no_lane: mode bmc
no_lane: depth 30
no_lane: expect fail

[engines]
same_outputs: smtbmc yices
registers: smtbmc yices
memories: smtbmc yices
codewords_low: smtbmc yices
codewords_second: smtbmc yices
codewords_third: smtbmc yices
codewords_high: smtbmc yices
conditions: smtbmc yices
ring: smtbmc yices
behind: smtbmc yices
busy: smtbmc yices
freed: smtbmc yices
sensed: smtbmc yices
looks: smtbmc yices
loads: smtbmc yices
watch: smtbmc yices
no_lane: abc bmc3

[script]
same_outputs: read_slang -G PART=1 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
registers: read_slang -G PART=2 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
memories: read_slang -G PART=3 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
codewords_low: read_slang -G PART=4 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
codewords_second: read_slang -G PART=5 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
codewords_third: read_slang -G PART=6 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
codewords_high: read_slang -G PART=7 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
conditions: read_slang -G PART=8 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
ring: read_slang -G PART=9 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
behind: read_slang -G PART=10 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
busy: read_slang -G PART=11 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
freed: read_slang -G PART=12 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
sensed: read_slang -G PART=13 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
looks: read_slang -G PART=14 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
loads: read_slang -G PART=15 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
watch: read_slang -G PART=16 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
# without the lane rule the outputs differ
no_lane: read_slang -G PART=0 -G LANE_RULE=0 --top scoreboard_states_miter fold_pkg.sv fold_scoreboard.sv fold_scoreboard_mutant.sv load_end_watch.sv scoreboard_states_miter.sv
prep -top scoreboard_states_miter
cd scoreboard_states_miter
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
load_end_watch.sv
scoreboard_states_miter.sv
