s/earliest = event_time + (2 \* period_ns + 2 \* hclk_period_ns)/earliest = event_time + (2 * period_ns + 4 * hclk_period_ns)/
