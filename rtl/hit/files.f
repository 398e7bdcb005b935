rtl/hit/hit_pkg.sv
rtl/hit/hit_rom1024x18.sv
rtl/hit/hit_lane_rx.sv
rtl/hit/hit_ebr4096x4.sv
rtl/hit/hit_cluster.sv
rtl/hit/hit_skid.sv
rtl/hit/hit_ebr512x36.sv
rtl/hit/hit_ebr2048x36.sv
rtl/hit/hit_bank.sv
rtl/hit/hit_path.sv
