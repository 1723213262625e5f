/meets the event and loses/,/sixth record/s/check_read(IRQ_STATUS, IRQ_BACKLOG_FULL, /check_read(IRQ_STATUS, 0, /
