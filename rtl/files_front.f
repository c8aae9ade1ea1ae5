rtl/vsu_pkg.sv
rtl/vsu_log_table.sv
rtl/vsu_sync.sv
rtl/vsu_reset_sync.sv
rtl/vsu_clock_gate.sv
rtl/vsu_ram_64x256.sv
rtl/vsu_ram_256x128.sv
rtl/vsu_ram_256x32.sv
rtl/vsu_regs.sv
rtl/vsu_depth_in.sv
rtl/vsu_splat_in.sv
rtl/vsu_bucket_store.sv
rtl/vsu_walker.sv
rtl/vsu.sv
rtl/mem/fakeram7_64x256.sv
rtl/mem/fakeram_256x128.sv
rtl/mem/fakeram7_256x32.sv
rtl/mem/ICGx1_ASAP7_75t_R.sv
