rtl/out/trk_lane.sv
rtl/out/trk_assemble.sv
rtl/out/trk_write_hold.sv
rtl/out/out_slots.sv
rtl/out/out_path.sv
