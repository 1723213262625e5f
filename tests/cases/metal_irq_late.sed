s/latest = event_time + (2 \* period_ns + 4 \* hclk_period_ns)/latest = event_time + (2 * period_ns + 1 * hclk_period_ns)/
