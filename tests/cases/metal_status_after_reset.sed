/check_identity(0);/{n;s/check_read(IRQ_STATUS, 0);/check_read(IRQ_STATUS, IRQ_BACKLOG_FULL);/;}
