# Nzega-MEU revision 2 on the base revision, constraints of the layout steps

source [file join [file dirname [info script]] .. .. release_1.3 constraints nzega_meu_flow.sdc]
source [file join [file dirname [info script]] nzega_meu_velocity.sdc]
