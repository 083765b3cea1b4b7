# every macro under the march at speed
[power]
mode = "bist"
workload = "test=bist,seed=6"
from_ns = "bist_from_ns"
to_ns = "bist_to_ns"
