set core_period 8.0
