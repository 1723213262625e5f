# Functional and shift modes at both corners. Port budgets count from the
# built tree, so the constraints are read again. Naming the first mode
# replaces the default one and clears its constraints.
set ::clock_tree_built 1
set_mode func
source $::env(CSC_SDC_FILE)
read_sdc -mode shift $::env(CSC_SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
