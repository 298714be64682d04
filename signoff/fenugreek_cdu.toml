# ------------------------------------------------------------------
# fenugreek_cdu.toml  Top-level sign-off configuration
# ------------------------------------------------------------------

include  = "signoff/fenugreek_cdu.limits.toml"
design   = "designs/fenugreek_cdu.json"
patience = 6

[files]
synth = "build/fenugreek_cdu/1_synth.v"
odb   = "build/fenugreek_cdu/6_final.odb"
gds   = "build/fenugreek_cdu/6_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc  = ["constraints/fenugreek_cdu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fenugreek_cdu_shift.sdc"]

# Hardened lane
[[macro]]
name = "cdu_lane"
lef  = "build/cdu_lane/views/cdu_lane.lef"
gds  = "build/cdu_lane/6_final.gds"
lib  = { slow = "build/cdu_lane/views/cdu_lane_ss.lib", typical = "build/cdu_lane/views/cdu_lane_tt.lib", fast = "build/cdu_lane/views/cdu_lane_ff.lib" }

# Memories, at both levels
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"

# Scan, inserted by the flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"
