# u_map1 mirrored, so its pins face the back of u_map2
s/^\(    - [^ ]*u_map1\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + [A-Z]* ( [0-9]* [0-9]* )\) N ;$/\1 FS ;/
