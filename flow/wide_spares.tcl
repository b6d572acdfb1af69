# Wide-stripe part spare settings

# Revision value of ID[7:0]
set revision_value 0x04

# Release named in the spare map
set spare_map_release "release 1.7, the wide-stripe part"
