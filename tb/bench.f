rtl/salu_pkg.sv
+libext+.sv
-y rtl/common
-y models
-y models/cells
-y rtl/bank
-y rtl/top
tb/salu_contract.sv
tb/salu_bank_contract.sv
tb/salu_regfile_contract.sv
tb/salu_model.sv
tb/salu_tb.sv
