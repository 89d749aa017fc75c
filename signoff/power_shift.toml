# SHIFT PEAK
# Every group shifting an alternating pattern at the 400 MHz test clock. The wrappers hold the
# macro enables low in shift, so every macro is idle.
[power]
mode = "shift"
workload = "+test=shift +shift_period_ns=2.5"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeregfile_128x64 = 0.1
macro_mw.fakeregfile_32x46 = 0.1
