# ============================================================
# ring_delay.tcl : ring tree delay of the fast mtd_top
# ============================================================

# Ring status tap
# On the fast top of the end-of-CPI report repairs the global-route
# estimate read the ring's functional port skew at 0.989 ns, with the
# status registers behind one delay cell, and sign-off read 1.256 ns
# against 1.2 ns at the slow corner. The base's estimate read 0.935 ns
# where sign-off read 0.874 ns. The status registers therefore move
# down the chain until the estimate is within 0.90 ns.
set ring_skew_cap 0.90

source [file join $flow_block_dir ring_delay.tcl]
