s/if (u_dop.records != records_base) begin/if (u_dop.records == records_base) begin/
