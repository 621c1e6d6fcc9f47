rtl/nwp_pkg.sv
rtl/nwp_reset_sync.sv
rtl/nwp_reset_cross.sv
rtl/nwp_sync.sv
rtl/nwp_clock_gate.sv
rtl/nwp_sram_256x128.sv
rtl/nwp_sram_128x64.sv
rtl/nwp_intake.sv
rtl/nwp_write_path.sv
rtl/nwp_stage_buffer.sv
rtl/nwp_context.sv
rtl/nwp_slot_table.sv
rtl/nwp_fabric.sv
rtl/nwp_qsf.sv
rtl/nwp_poster.sv
rtl/nwp_ring.sv
rtl/nwp.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeram7_128x64.sv
tb/nwp_cell_models.sv
-f tb/files.f
