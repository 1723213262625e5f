s/^set_output_delay .*dop_tdata.*$//
