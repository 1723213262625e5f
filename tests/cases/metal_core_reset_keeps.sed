s/access_after_core_reset(points, released, IRQ_STATUS, 0)/access_after_core_reset(points, released, IRQ_STATUS, IRQ_BACKLOG_FULL)/
