# The flow's synthesis runs again here only for its inner stages, which guide
# the equivalence check. -stages leaves the netlist as it was.
lassign $argv out_dir
set stages_dir $out_dir/stages

rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist -stages $::stages_dir {*}$args
}

source tools/synth.tcl

# reference from the same sources and parameters
write_reference -findings $out_dir/findings.txt $out_dir/ref.v
