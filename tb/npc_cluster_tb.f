--timescale 1ns/1ps
+libext+.v+.sv
-y rtl/common
-y rtl/engine
-y rtl/top
-y tb/macros
-y tb/cells
tb/npc_tb_header_source.sv
tb/npc_tb_header_sink.sv
tb/npc_tb_lookup_memory.sv
tb/npc_tb_instruction_store.sv
tb/npc_tb_apb_master.sv
tb/clock_gate_check.sv
tb/npc_cluster_tb.sv
