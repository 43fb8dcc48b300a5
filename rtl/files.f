rtl/pse_pkg.sv
rtl/pse_sync.sv
rtl/pse_clock_gate.sv
rtl/pse_sram_64x64.sv
rtl/pse_sram_512x64.sv
rtl/pse_skid_buffer.sv
rtl/pse_pair_buffer.sv
rtl/pse_line_prefetch.sv
rtl/pse_compressor.sv
rtl/pse_multiplier.sv
rtl/pse_square_sum.sv
rtl/pse_rsqrt_table.sv
rtl/pse_rsqrt.sv
rtl/pse_recip_table.sv
rtl/pse_recip.sv
rtl/pse_ingress.sv
rtl/pse_classify.sv
rtl/pse_solve.sv
rtl/pse_forward.sv
rtl/pse_loop.sv
rtl/pse_normalize.sv
rtl/pse_integrate.sv
rtl/pse_relax.sv
rtl/pse_egress.sv
rtl/pse_regs.sv
rtl/pse_config_sync_reg.sv
rtl/pse_config_sync_core.sv
rtl/pse_config_sync.sv
rtl/pse_top.sv
