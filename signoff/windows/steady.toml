# Power window of the steady stream: from the workload's start to just before its last frame starts
# The workload starts at frame 4 (9,804 ns) and sends a frame every 512 cycles of 0.714 ns, so the last of its 28
# frames starts 24 frames later, at 18,577.6 ns. The drain after it leaves most of the datapath idle.
[power]
from_ns = "workload_start_ns"
to_ns = 18576
