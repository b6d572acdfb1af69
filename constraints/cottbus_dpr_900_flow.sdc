# Cottbus-DPR 900 MHz grade: the flow constraints at the grade's clock

source [file join [file dirname [info script]] cottbus_dpr_900_clock.sdc]
source [file join [file dirname [info script]] cottbus_dpr_flow.sdc]
