/^  PIN dop_tdata\[0\]$/,/^  END dop_tdata\[0\]$/s/RECT .*/RECT  1000.00 72.98 1000.72 73.18 ;/
