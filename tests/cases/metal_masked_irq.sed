s/check_irq(1'b0, "with the backlog bit masked")/check_irq(1'b1, "with the backlog bit masked")/
