# the entry fields pass beside the FIFO storage, so a record that waited
# leaves with the fields of the newest chirp
s/dop_tdata\[54:0\] <= head;/dop_tdata[54:0] <= {record[54:42], head[41:0]};/
