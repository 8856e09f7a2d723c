# Power on scan shift with random fill
# The run takes the tester's 20 ns clock as its period, since shift mode is signed off at it.
[power]
mode = "shift"
workload = "test=shift +period_ns=20"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
