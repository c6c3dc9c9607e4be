# Nzega-MEU revision 2 on the base revision, functional mode

source [file join [file dirname [info script]] .. .. constraints nzega_meu_func.sdc]
source [file join [file dirname [info script]] nzega_meu_velocity.sdc]
