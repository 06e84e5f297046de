# Detailed routing takes fourteen threads of the machine's fifteen, the rest
# of the top's flow eight. It is most of the top's run time (three hours at
# eight threads on the first routed top, 2 h 28 min at eleven on the second),
# and at a fixed thread count it repeats exactly.
set_thread_count 14
