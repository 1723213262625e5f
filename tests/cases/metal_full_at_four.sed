/four records wait/,/fifth sets/s/check_read(IRQ_STATUS, 0, /check_read(IRQ_STATUS, IRQ_BACKLOG_FULL, /
