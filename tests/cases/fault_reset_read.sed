# the core reset clears the read response that an acknowledge already in
# the AHB side's synchronizer carries
/and must carry its data$/{n;s/(posedge clk_regs)/(posedge clk_regs or negedge rst_n)/}
s/^    if (state == EXEC \&\& !is_memory) begin$/    if (!rst_n) begin\n      xerr <= 1'b0;\n      xrdata <= '0;\n    end else if (state == EXEC \&\& !is_memory) begin/
