--timescale 1ns/1ps
rtl/cep_clock_gate.sv
rtl/cep_config_master.sv
rtl/cep_engine.sv
rtl/cep_engine_advance.sv
rtl/cep_engine_epoch.sv
rtl/cep_engine_fetch.sv
rtl/cep_engine_gated_register.sv
rtl/cep_engine_input_fifo.sv
rtl/cep_engine_issue.sv
rtl/cep_engine_merge.sv
rtl/cep_engine_record_sender.sv
rtl/cep_engine_registers.sv
rtl/cep_engine_write_buffer.sv
rtl/cep_fifo.sv
rtl/cep_predicate.sv
rtl/cep_predicate_config.sv
rtl/cep_predicate_ingress.sv
rtl/cep_predicate_unit.sv
rtl/cep_reset_sync.sv
rtl/cep_ring_stop.sv
rtl/cep_sram.sv
rtl/cep_sync.sv
rtl/cep_top.sv
rtl/cep_top_dispatch.sv
rtl/cep_top_engine_queue.sv
rtl/cep_top_match_output.sv
rtl/cep_top_record_arbiter.sv
rtl/cep_top_record_merge.sv
rtl/cep_top_record_queue.sv
rtl/cep_top_registers.sv
rtl/cep_top_reset.sv
tb/fakeram_256x128.v
tb/ICGx1_ASAP7_75t_R.v
tb/cep_top_tb.sv
