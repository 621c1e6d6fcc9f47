tb/nwp_tb_pkg.sv
tb/nwp_host_model.sv
tb/nwp_target_model.sv
tb/nwp_ring_model.sv
tb/nwp_slot_checker.sv
tb/nwp_tb.sv
