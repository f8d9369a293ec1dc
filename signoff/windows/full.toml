# Power window of the sign-off: the whole bench workload
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
