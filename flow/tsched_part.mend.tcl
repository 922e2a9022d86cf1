# Partition clock slew mend settings (flow/clock_mend.tcl)

# A clock buffer of its own for each register clock pin over 55 ps at the
# typical corner, where sign-off's limit is 60 ps, at most 20 of them
# (signoff-part-17 read 74.9 ps at insert_len[4])
set eco(clock_mend_slew) 55
set eco(clock_mend_limit) 20

# The clock gates' test enables from a buffer of their own beside scan_en's
# input buffer (run late-1: bank 3's gate missed setup by 16.1 ps at the end of
# a leaf net of the scan enable tree)
set eco(gate_enable_port) scan_en
set eco(gate_enable_buffer) BUFx16f_ASAP7_75t_L
