# Spare cell settings

# Grid and reach
# The Plan derives the pitch, the reach and the registers that one cluster serves. The
# stage places clusters within the placing reach, which leaves room for legalization.
set spare_pitch 30.0
set spare_reach 30.0
set spare_place_reach 27.0
set spare_registers_per_cluster 400

# Cluster mix, master and count
set spare_mix {
    INVx1_ASAP7_75t_R 2
    INVx3_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 1
    BUFx4_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 1
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_R 2
}

# Ties
# The flops' four inputs share one tie cell, and the gates' inputs take one for every eight.
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_inputs_per_tie 8

# Revision group of ID[7:0]
set revision_value 0x02
set revision_gate_master AO22x1_ASAP7_75t_R
set revision_inverter_master INVx1_ASAP7_75t_R
set revision_tie_low TIELOx1_ASAP7_75t_R
set revision_tie_high TIEHIx1_ASAP7_75t_R

# Release named in the spare map
set spare_map_release "release 1.2"
