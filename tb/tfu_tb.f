rtl/tfu_pkg.sv
-y rtl
-y tb/models
+libext+.sv+.v
tb/tfu_ref_pkg.sv
tb/tfu_tb.sv
