# FUNCTIONAL PEAK
# workload window, 14 cycles each with a crossing 16-byte load, forwarding, a three-word drain and a fill beat
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_32x46 = 1.2
