# Ainslie-L2 planted faults in the hold-stall logic of release 1.3, included by signoff/ainslie_l2_stall.toml
# Each patch edits the patched copy of the RTL; the hold-stall steps run at the end of the ahb run.

[[fault]]
patch = "tests/faults/stall_never_set.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/stall_set_without_hold.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/stall_clear_bit_moved.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/stall_cleared_by_bit_0.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/stall_core_reset_lost.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/stall_clear_wins.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/stall_revision_wrong.patch"
fails = "bench:run/test=ahb"
