# Ainslie-L2 planted faults in the tenant-hold and hold-stall logic, included by signoff/ainslie_l2.toml

# TENANT_HOLD register
[[fault]]
patch = "tests/faults/hold_bit_stuck_0.patch"
fails = "bench:run/test=qos"

[[fault]]
patch = "tests/faults/hold_bit_stuck_1.patch"
fails = "bench:run/test=ahb"

# arbiter eligibility
[[fault]]
patch = "tests/faults/hold_term_inverted.patch"
fails = "bench:run/test=qos"

# bus decode and read mux
[[fault]]
patch = "tests/faults/hold_decode_moved.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/hold_read_bit_dropped.patch"
fails = "bench:run/test=ahb"

# fabric reset
[[fault]]
patch = "tests/faults/hold_fabric_reset_lost.patch"
fails = "bench:run/test=resets"

# HOLD_STALL flag; its steps run at the end of the ahb run
[[fault]]
patch = "tests/faults/flag_never_set.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/flag_set_without_hold.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/flag_clear_bit_moved.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/flag_cleared_by_bit_0.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/flag_core_reset_lost.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/flag_clear_wins.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/flag_revision_wrong.patch"
fails = "bench:run/test=ahb"
