# FUNCTIONAL PEAK
# Back-to-back line-crossing loads with forwarding, a drain and a fill beat every cycle, over the
# burst that the workload run brackets with its two figures. Every bank and both tag macros are
# active in it.
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_32x46 = 1.2
