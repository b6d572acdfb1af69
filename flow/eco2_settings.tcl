# ECO 2 settings

# Revision value of ID[7:0] in release 1.3
set revision_value 0x03

# Hold floors, ps
# A clk leaf takes the flag only if every endpoint of the leaf keeps this FF hold slack
# in both modes with the flag on it, timed on estimated wires before the route. Paths
# of the change and of that leaf are repaired with spare buffers below the flow's
# hold margin.
set eco2_leaf_hold_floor 15.0
set eco2_repair_hold_floor 10.0

# Clk leaves timed for the flag, nearest first
set eco2_leaf_candidates 8

# Spare masters that can take each function
# Two inputs joined on one net make an AOI21 a NOR2, an OAI21 a NAND2 and an AO22 an
# AO21 or an OR2. The first master listed is the one planned; another costs the stated
# distance in the choice, so that it serves only where the planned kind is far away.
set eco2_function_masters {
    nand2 {NAND2x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R}
    nor2  {NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R}
    aoi21 {AOI21x1_ASAP7_75t_R}
    ao21  {AO22x1_ASAP7_75t_R}
    or2   {AO22x1_ASAP7_75t_R}
    buf   {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
}
set eco2_alternate_cost 5.0

# Cost of a choice that leaves a cluster tie cell without a load, um
set eco2_empty_tie_cost 20.0
