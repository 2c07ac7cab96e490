rtl/ldet_pkg.sv
rtl/ldet_sync.sv
rtl/ldet_reset_sync.sv
rtl/ldet_clock_gate.sv
rtl/ldet_ram_64x64.sv
rtl/ldet_tanh_table.sv
rtl/ldet_apb.sv
rtl/ldet_config.sv
rtl/ldet_acs.sv
rtl/ldet_bmu.sv
rtl/ldet_llr.sv
rtl/ldet_engine.sv
rtl/ldet_sample_buffer.sv
rtl/ldet_sequencer.sv
rtl/ldet_broadcast.sv
rtl/ldet_output.sv
rtl/ldet.sv
rtl/ldet3.sv
