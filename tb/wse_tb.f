rtl/wse_sync.sv
rtl/wse_reset_sync.sv
rtl/wse_reset_monitor.sv
rtl/wse_clock_gate.sv
rtl/wse_sram_512x32.sv
rtl/wse_sram_256x32.sv
rtl/wse_corridor_stage.sv
rtl/wse_engine_fifo.sv
rtl/wse_engine_level_search.sv
rtl/wse_engine_write_buffer.sv
rtl/wse_engine_load.sv
rtl/wse_engine_unload.sv
rtl/wse_engine_flood.sv
rtl/wse_engine.sv
rtl/wse_dispatcher.sv
rtl/wse_collector.sv
rtl/wse_registers.sv
rtl/wse_apb_bridge.sv
rtl/wse_top.sv
tb/models/sky130_fd_sc_hd__sdlclkp_4.v
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/wse_tb.sv
