s/assign time_upper_now = time_upper + /assign time_upper_now = (time_upper | 9'h080) + /
