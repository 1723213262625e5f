s/\(u_trackmap\.u_hit\.u_macro RM_[^+]*+ FIXED \)( [0-9]* [0-9]* )/\1( 0 0 )/
