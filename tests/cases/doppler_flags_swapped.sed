# the record takes the transmit flag for the listen flag and the other way round
s/assign record = {entry\[24\], entry\[25\],/assign record = {entry[25], entry[24],/
