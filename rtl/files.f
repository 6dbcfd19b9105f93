rtl/dre_clock_gate.sv
rtl/dre_sram_1r1w.sv
rtl/dre_sram_sp.sv
rtl/dre_stream_in.sv
rtl/dre_parser.sv
rtl/dre_weight_store.sv
rtl/dre_sequencer.sv
rtl/dre_line_buffer.sv
rtl/dre_window.sv
rtl/dre_mac.sv
rtl/dre_mac_array.sv
rtl/dre_requant.sv
rtl/dre_residual.sv
rtl/dre_stream_out.sv
rtl/dre.sv
