# Layout settings with signals routed on the supply layers

set thread_count 8
set core_utilization 54.0
set die_aspect_ratio 0.5
set macro_halo 1.08
set supply_layers {M8 M9}
set supply_pin_layer M9
set scan_chain_count 8
set signal_bottom_layer M2
set signal_top_layer M9
