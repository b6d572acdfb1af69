# Cottbus-DPR 800 MHz part: the core clock period

# The part's one setting of its clocks, in ps. reg_clk follows from clk by the divider's
# edges, so it has no setting of its own. The flow constraints read this file unless a
# grade's clock file was read first.
set ::dpr_clk_period 1250
