# Nzega-MEU release 1.3, ECO revision, scan shift

# Shift budgets are those of the base revision.
source [file join [file dirname [info script]] .. constraints nzega_meu_shift.sdc]
