# Pixel output budget raised from 600 to 1000 ps over the hand-off constraints of
# mode func, a bad input for the timing comparison

set_output_delay 1000 -clock [get_clocks {clk}] -max -reference_pin [get_pins $handoff_reference(clk)] \
    [get_ports {pix_out_data[*] pix_out_eof pix_out_eol pix_out_sof pix_out_valid reg_clk_phase scan_out[*]}]
