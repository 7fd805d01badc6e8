# every sram hangs one level above the leaf nearest to it, so it is clocked about a buffer ahead of its
# registers. That covers most of the 50 ps of hold at its inputs, which the channels have no room to
# pad, and the read gains the same time.
set sram_clock_lead 1
