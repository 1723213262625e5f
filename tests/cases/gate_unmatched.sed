$a\
set_input_delay 1.0 -clock clk [get_ports rx_tlast]
