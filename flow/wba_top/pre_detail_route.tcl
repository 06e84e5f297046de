# Detailed routing takes eleven threads, the rest of the top's flow eight,
# beside the lane's four. It is most of the top's run time (three hours at
# eight threads on the first routed top), and at a fixed thread count it
# repeats exactly.
set_thread_count 11
