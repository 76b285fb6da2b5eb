rtl/prutah_pkg.sv
rtl/cordic_vectoring.sv
macros/fakeram7_128x64.v
rtl/sram_128x64.sv
rtl/joint_estimator.sv
tb/unit/joint_estimator_spread_tb.sv
