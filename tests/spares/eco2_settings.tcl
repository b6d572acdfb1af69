# Test input: the ECO settings of the ECO-like case, read after spares_settings.tcl

set revision_value 0x03
