s/^dop_tdata\[0\] /dop_tdata[swap] /
s/^dop_tdata\[1\] /dop_tdata[0] /
s/^dop_tdata\[swap\] /dop_tdata[1] /
