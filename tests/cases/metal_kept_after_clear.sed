/the five records leave/,/records pass a ready/s/check_read(IRQ_STATUS, 0, /check_read(IRQ_STATUS, IRQ_BACKLOG_FULL, /
