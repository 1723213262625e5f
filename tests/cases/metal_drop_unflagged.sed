/sixth record is dropped/,/check_read(COUNTS/s/check_read(IRQ_STATUS, IRQ_BACKLOG_FULL | IRQ_DROP, /check_read(IRQ_STATUS, IRQ_BACKLOG_FULL, /
