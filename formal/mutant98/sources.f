l2_pkg.sv
l2_qos_arbiter.sv
l2_qos_arbiter_mutant.sv
miter.sv
