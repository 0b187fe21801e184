rtl/tarn_vcrc_pkg.sv
rtl/tarn_rx_pkg.sv
rtl/tarn_vlbuf_pkg.sv
-y rtl
+libext+.sv
tests/models/AO22x1_ASAP7_75t_R.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/models/INVx1_ASAP7_75t_R.sv
tb/fakeregfile_128x64.sv
model/tarn_model_pkg.sv
model/tarn_ctr_model_pkg.sv
tb/tarn_ctr_tb.sv
