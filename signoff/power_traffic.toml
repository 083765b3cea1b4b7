# full-rate traffic on every lane, over the workload's steady state
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
