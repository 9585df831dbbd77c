l2_sync.sv
l2_mbist_march.sv
l2_mbist.sv
fakeregfile_64x64.sv
l2_sram_target.sv
l2_sram_target_mutant.sv
miter.sv
