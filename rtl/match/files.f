rtl/match/match_pkg.sv
rtl/match/match_skid.sv
rtl/match/match_rr.sv
rtl/match/match_table.sv
rtl/match/match_radius.sv
rtl/match/match_extrap.sv
rtl/match/match_dispatch.sv
rtl/match/match_engine.sv
rtl/match/match_merge.sv
rtl/match/match_xbar.sv
rtl/match/match_core.sv
