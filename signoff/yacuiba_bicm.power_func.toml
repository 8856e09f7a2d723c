# Power on the sustained 256-QAM workload
[power]
mode = "func"

# Give the workload as plusargs, so that the activity comes from the workload test alone
# and not from write_spread, which follows it in the same bench run.
workload = "+test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
