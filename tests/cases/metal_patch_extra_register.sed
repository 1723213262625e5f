$a\
move _39308_/B1 eco_metal_backlog_n
