rtl/dm_pkg.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/fakeram7_256x32.sv
rtl/dm_clock_gate.sv
rtl/dm_fwd_ram.sv
rtl/dm_top_arbiter.sv
rtl/dm_top_fwd_table.sv
rtl/dm_fwd_engine.sv
tests/unit/fwd_engine_tb.sv
