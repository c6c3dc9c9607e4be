# Nzega-MEU ECO revision, functional mode

source [file join [file dirname [info script]] .. .. constraints nzega_meu_func.sdc]

# Sample stream
set_input_delay {*}$core -max 4.4 $sample_inputs
set_output_delay {*}$core -max 4.4 [get_ports smp_ready]

# Moment stream
set_input_delay {*}$core -max 3.6 [get_ports mom_ready]
set_output_delay {*}$core -max 3.6 $moment_outputs

