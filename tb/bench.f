rtl/salu_pkg.sv
+libext+.sv
-y rtl/common
-y models
-y models/cells
-y rtl/bank
-y rtl/top
tb/salu_model.sv
tb/salu_tb.sv
