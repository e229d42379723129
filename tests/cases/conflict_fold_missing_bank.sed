s/|(dequeue_group\[j\]\[3:0\] & write_target)/|(dequeue_group[j][2:0] \& write_target[2:0])/
