/records pass a ready port/,/write_ok(CTRL, 0)/s/check_read(IRQ_STATUS, 0, /check_read(IRQ_STATUS, IRQ_BACKLOG_FULL, /
