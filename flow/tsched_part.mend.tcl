# Partition clock slew mend settings (flow/clock_mend.tcl)

# A clock buffer of its own for each register clock pin over 55 ps at the
# typical corner, where sign-off's limit is 60 ps, at most 20 of them
# (signoff-part-17 read 74.9 ps at insert_len[4])
set eco(clock_mend_slew) 55
set eco(clock_mend_limit) 20
