rtl/pdcch_pkg.sv
rtl/pdcch_sram_256x128.sv
rtl/pdcch_sram_256x64.sv
rtl/pdcch_sram_64x256.sv
rtl/pdcch_clock_gate.sv
rtl/pdcch_sync.sv
rtl/pdcch_reset_sync.sv
rtl/pdcch_ring.sv
rtl/pdcch_config.sv
rtl/pdcch_config_sync.sv
rtl/pdcch_ingest.sv
rtl/pdcch_dmrs_gen.sv
rtl/pdcch_estimator.sv
rtl/pdcch_equalizer.sv
rtl/pdcch_hash.sv
rtl/pdcch_candidates.sv
rtl/pdcch_crossbar.sv
rtl/pdcch.sv
