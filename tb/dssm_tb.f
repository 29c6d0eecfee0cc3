model/dssm_model_pkg.sv
tb/dssm_bench_pkg.sv
tb/dssm_plan_pkg.sv
tb/dssm_tb.sv
tb/cells/AO22x1_ASAP7_75t_L.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
tb/cells/INVx1_ASAP7_75t_L.sv
tb/macros/fakeram7_2048x39.sv
tb/macros/fakeram7_64x256.sv
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeregfile_64x64.sv
