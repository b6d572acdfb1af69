# Cottbus-DPR 900 MHz grade: the core clock period

# The grade's one setting of its clocks, in ps. reg_clk follows from clk by the divider's
# edges, so it has no setting of its own. Every constraint file of the grade reads this
# file first, and the flow constraints then take the period from it.
set ::dpr_clk_period 1111
