# the record takes its frequency offset from the table that is not active
s/entry\[10:0\], parity/(active_table ? table0_data[10:0] : table1_data[10:0]), parity/
