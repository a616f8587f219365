# Mandrel-MFD memory BIST constraints

source [file join [file dirname [info script]] func.sdc]

# BIST enable
# The march runs with the BIST enable register set, so it is held at 1 and the
# logic that it switches is timed in its BIST setting.
set_case_analysis 1 [get_pins {u_core.u_memory_bist.bist_enable*/Q}]
