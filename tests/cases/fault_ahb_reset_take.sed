# the core takes a request that its synchronizer still holds after hresetn
# has reached the core's view of the AHB reset
s/^  assign take = (state == IDLE) \& req_c \& ahb_up_c;$/  assign take = (state == IDLE) \& req_c;/
