set equiv_inputs $::env(EQUIV_INPUTS)
file mkdir $equiv_inputs

# STAGES
# The flow's script runs unchanged, with its synthesize call wrapped to keep the inner stages. They do
# not change the netlist, which the make rule compares with the flow's.
rename synthesize synthesize_as_flow
proc synthesize {args} {
    synthesize_as_flow {*}$args -stages $::equiv_inputs/stages
}
source [file join [file dirname [file normalize [info script]]] synth.tcl]
write_hints $equiv_inputs/stages

# REFERENCE
write_reference -findings $equiv_inputs/ref.findings $equiv_inputs/ref.v

# LIBRARIES
set channel [open $equiv_inputs/libraries.txt w]
puts $channel [join [concat $slow_libs $macro_libs] \n]
close $channel
