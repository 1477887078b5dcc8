// ----------------------------------------------------------------------
// files.f    RTL sources of ccal in compile order
// ----------------------------------------------------------------------
rtl/ccal_clock_gate.v
rtl/ccal_reset_sync.v
rtl/ccal_sram_256x64.v
rtl/ccal_sram_256x128.v
rtl/ccal_sram_128x64.v
rtl/ccal_ingest.v
rtl/ccal_corr.v
rtl/ccal_lane.v
rtl/ccal_neq.v
rtl/ccal_recip.v
rtl/ccal_solver.v
rtl/ccal_output.v
rtl/ccal_status.v
rtl/ccal_spare_island.v
rtl/ccal.v
