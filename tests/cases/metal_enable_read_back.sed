s/check_identity(irq_enable);/check_identity(irq_enable ^ IRQ_BACKLOG_FULL);/
