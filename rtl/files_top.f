rtl/rfft_lane_pkg.sv
rtl/rfft_twiddle_pkg.sv
rtl/rfft_clock_gate.sv
rtl/rfft_sram_256x34.sv
rtl/rfft_sram_64x28.sv
rtl/rfft_sram_64x64_1r1w.sv
rtl/rfft_sram_256x128.sv
rtl/rfft_dc_remove.sv
rtl/rfft_window.sv
rtl/rfft_fft_compress.sv
rtl/rfft_fft_rotate_round.sv
rtl/rfft_fft_rotate_quarter.sv
rtl/rfft_fft_rotate_constant.sv
rtl/rfft_fft_rotate_general.sv
rtl/rfft_fft_butterfly.sv
rtl/rfft_fft_delay_register.sv
rtl/rfft_fft_delay_memory.sv
rtl/rfft_fft.sv
rtl/rfft_ct_writer.sv
rtl/rfft_ct_banks.sv
rtl/rfft_ct_reader.sv
rtl/rfft_lane_regs.sv
rtl/rfft_lane.sv
rtl/rfft_sync.sv
rtl/rfft_reset_sync.sv
rtl/rfft_ahb_slave.sv
rtl/rfft_regs.sv
rtl/rfft_top_counter.sv
rtl/rfft_sequencer.sv
rtl/rfft_ingest.sv
rtl/rfft_top_read_port.sv
rtl/rfft_read_merge.sv
rtl/rfft_top.sv
