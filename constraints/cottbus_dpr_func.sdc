# Cottbus-DPR functional mode

# Hold scan_en low, so that only the functional paths are timed and every clock gate
# follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cottbus_dpr_flow.sdc]
