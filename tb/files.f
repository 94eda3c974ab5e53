tb/ntt_ref_pkg.sv
tb/garcinia_ntt_tb.sv
