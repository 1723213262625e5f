# the core reset clears the payload capture and the staging register that
# drive the reciprocal and chirp table macros inside a write's hold window
/falls inside a write's hold window$/{n;s/(posedge clk)/(posedge clk or negedge rst_n)/}
s/^    if (take) begin$/    if (!rst_n) begin\n      cap_addr <= '0;\n      cap_write <= 1'b0;\n      cap_wdata <= '0;\n    end else if (take) begin/
/must hold through a core reset inside a write's hold window$/{n;s/(posedge clk)/(posedge clk or negedge core_rst_n)/}
s/^    if (bus_start \&\& bus_we \&\& !bus_addr\[0\]) begin$/    if (!core_rst_n) begin\n      staged <= '0;\n    end else if (bus_start \&\& bus_we \&\& !bus_addr[0]) begin/
