l2_pkg.sv
l2_sync.sv
l2_mbist_march.sv
l2_mbist.sv
fakeregfile_64x64.sv
l2_sram_target.sv
l2_targets.sv
l2_targets_mutant.sv
miter.sv
