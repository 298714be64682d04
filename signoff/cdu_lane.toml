# ------------------------------------------------------------------
# cdu_lane.toml  Lane partition sign-off configuration
# ------------------------------------------------------------------

include  = "signoff/cdu_lane.limits.toml"
design   = "designs/cdu_lane.json"
patience = 4

[files]
synth = "build/cdu_lane/1_synth.v"
odb   = "build/cdu_lane/6_final.odb"
gds   = "build/cdu_lane/6_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc  = ["constraints/cdu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdu_lane_shift.sdc"]

# Lane port budgets: 30% of the period inside the lane
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.657]
output_ns = [0.0, 0.657]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# Macros
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"

# Bank macro of the top, simulated when the lane is tested in place
[[macro]]
name = "fakeram7_256x256"

# Scan, inserted by the flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"
