[tasks]
base
states_conditions
states_ring
states_behind
states_busy
states_freed
states_sensed
states_looks
states_loads
states_watch
base_reach
states_no_lane

[options]
mode prove
depth 1
base_reach: mode bmc
base_reach: depth 40
base_reach: expect fail
states_no_lane: mode bmc
states_no_lane: depth 30
states_no_lane: expect fail

[engines]
base: smtbmc yices
states_conditions: smtbmc yices
states_ring: smtbmc yices
states_behind: smtbmc yices
states_busy: smtbmc yices
states_freed: smtbmc yices
states_sensed: smtbmc yices
states_looks: smtbmc yices
states_loads: smtbmc yices
states_watch: smtbmc yices
base_reach: abc bmc3
states_no_lane: abc bmc3

[script]
base: read_slang -G CHECK=0 -G WATCH_RULE=0 -G LANE_RULE=0 -G FRESH_RULE=0 -G HEAD_RULE=0 --top scoreboard_conditions fold_pkg.sv fold_scoreboard.sv load_end_watch.sv scoreboard_conditions.sv
states_conditions: read_slang -G CHECK=1 -G PART=1 --top scoreboard_conditions fold_pkg.sv fold_scoreboard.sv load_end_watch.sv scoreboard_conditions.sv
states_ring: read_slang -G CHECK=1 -G PART=2 --top scoreboard_conditions fold_pkg.sv fold_scoreboard.sv load_end_watch.sv scoreboard_conditions.sv
states_behind: read_slang -G CHECK=1 -G PART=3 --top scoreboard_conditions fold_pkg.sv fold_scoreboard.sv load_end_watch.sv scoreboard_conditions.sv
states_busy: read_slang -G CHECK=1 -G PART=4 --top scoreboard_conditions fold_pkg.sv fold_scoreboard.sv load_end_watch.sv scoreboard_conditions.sv
states_freed: read_slang -G CHECK=1 -G PART=5 --top scoreboard_conditions fold_pkg.sv fold_scoreboard.sv load_end_watch.sv scoreboard_conditions.sv
states_sensed: read_slang -G CHECK=1 -G PART=6 --top scoreboard_conditions fold_pkg.sv fold_scoreboard.sv load_end_watch.sv scoreboard_conditions.sv
states_looks: read_slang -G CHECK=1 -G PART=7 --top scoreboard_conditions fold_pkg.sv fold_scoreboard.sv load_end_watch.sv scoreboard_conditions.sv
states_loads: read_slang -G CHECK=1 -G PART=8 --top scoreboard_conditions fold_pkg.sv fold_scoreboard.sv load_end_watch.sv scoreboard_conditions.sv
states_watch: read_slang -G CHECK=1 -G PART=9 --top scoreboard_conditions fold_pkg.sv fold_scoreboard.sv load_end_watch.sv scoreboard_conditions.sv
# an accept that reads a base is reachable, and without the lane rule the conditions are met
base_reach: read_slang -G CHECK=2 -G WATCH_RULE=0 -G LANE_RULE=0 -G FRESH_RULE=0 -G HEAD_RULE=0 --top scoreboard_conditions fold_pkg.sv fold_scoreboard.sv load_end_watch.sv scoreboard_conditions.sv
states_no_lane: read_slang -G CHECK=1 -G PART=0 -G LANE_RULE=0 --top scoreboard_conditions fold_pkg.sv fold_scoreboard.sv load_end_watch.sv scoreboard_conditions.sv
prep -top scoreboard_conditions
cd scoreboard_conditions
# the scoreboard's own checks watch its neighbours, whose outputs are free here
chformal -remove u_scoreboard.*
cd
memory_map
setundef -zero -init

[files]
fold_pkg.sv
fold_scoreboard.sv
load_end_watch.sv
scoreboard_conditions.sv
