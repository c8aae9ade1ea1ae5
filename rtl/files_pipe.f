rtl/vsu_exp_table.sv
rtl/vsu_regfile_32x46.sv
rtl/vsu_multiply.sv
rtl/vsu_axis.sv
rtl/vsu_lane.sv
rtl/vsu_trans_store.sv
rtl/vsu_out.sv
rtl/vsu_pair_pipe.sv
rtl/mem/fakeregfile_32x46.sv
