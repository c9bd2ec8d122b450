--timescale 1ns/1ps
+libext+.v+.sv
-y rtl/common
-y rtl/engine
-y tb/macros
-y tb/cells
tb/npc_engine_tb.sv
