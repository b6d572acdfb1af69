# Low-power part spare settings

# Revision value of ID[7:0]
# The low-power part has release 1.3's function, and ID names the function.
set revision_value 0x03

# Release named in the spare map
set spare_map_release "release 1.6, the low-power part"
