# Ainslie-L2 planted faults in the hold-stall logic of release 1.3, included by signoff/ainslie_l2_stall.toml
