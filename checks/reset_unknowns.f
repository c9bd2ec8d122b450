--timescale 1ns/1ps
+libext+.v+.sv
-y rtl/common
-y rtl/engine
-y rtl/top
-y tb/macros
-y tb/cells
checks/reset_unknowns_tb.sv
