s/(result.rdata \& IRQ_BACKLOG_FULL) == 0/(result.rdata \& IRQ_BACKLOG_FULL) != 0/
