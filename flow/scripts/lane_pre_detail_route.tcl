# Detailed routing takes fourteen threads of the machine's fifteen, the rest
# of the lane's flow four. At four threads it took 1 h 54 min, most of the
# lane's run; at a fixed thread count it repeats exactly.
set_thread_count 14
