rtl/ntt_clock_gate.sv
rtl/ntt_reset_sync.sv
rtl/ntt_mont_mul.sv
rtl/ntt_lane.sv
rtl/ntt_table.sv
rtl/ntt_row_mux.sv
rtl/ntt_twiddle.sv
rtl/ntt_bank.sv
rtl/ntt_crossbar.sv
rtl/ntt_sequencer.sv
rtl/ntt_ingress.sv
rtl/ntt_emitter.sv
rtl/garcinia_ntt.sv
