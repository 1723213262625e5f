/^    pin("hresetn") {$/,/^    }$/s/related_pin : "hclk";/related_pin : "clk";/
