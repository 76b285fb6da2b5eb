rtl/prutah_pkg.sv
rtl/synchronizer.sv
rtl/register_ring.sv
tb/unit/register_ring_release_tb.sv
