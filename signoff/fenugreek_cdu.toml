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

# Register write data above the widest field
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies above bit 22 (LOAD_CMD beat count, interface section 5)"

# Lane outputs tied inside the lane
[[crossing]]
scheme = "static"
from   = ["u_lane0.result_data[50]", "u_lane0.result_data[51]", "u_lane0.result_data[52]", "u_lane0.result_data[53]",
          "u_lane0.result_data[54]", "u_lane0.result_data[55]", "u_lane0.result_data[56]", "u_lane0.result_data[57]",
          "u_lane0.result_data[58]", "u_lane0.result_data[59]", "u_lane0.result_data[60]", "u_lane0.result_data[61]",
          "u_lane0.result_data[62]", "u_lane0.result_data[63]", "u_lane1.result_data[50]", "u_lane1.result_data[51]",
          "u_lane1.result_data[52]", "u_lane1.result_data[53]", "u_lane1.result_data[54]", "u_lane1.result_data[55]",
          "u_lane1.result_data[56]", "u_lane1.result_data[57]", "u_lane1.result_data[58]", "u_lane1.result_data[59]",
          "u_lane1.result_data[60]", "u_lane1.result_data[61]", "u_lane1.result_data[62]", "u_lane1.result_data[63]",
          "u_lane2.result_data[50]", "u_lane2.result_data[51]", "u_lane2.result_data[52]", "u_lane2.result_data[53]",
          "u_lane2.result_data[54]", "u_lane2.result_data[55]", "u_lane2.result_data[56]", "u_lane2.result_data[57]",
          "u_lane2.result_data[58]", "u_lane2.result_data[59]", "u_lane2.result_data[60]", "u_lane2.result_data[61]",
          "u_lane2.result_data[62]", "u_lane2.result_data[63]", "u_lane3.result_data[50]", "u_lane3.result_data[51]",
          "u_lane3.result_data[52]", "u_lane3.result_data[53]", "u_lane3.result_data[54]", "u_lane3.result_data[55]",
          "u_lane3.result_data[56]", "u_lane3.result_data[57]", "u_lane3.result_data[58]", "u_lane3.result_data[59]",
          "u_lane3.result_data[60]", "u_lane3.result_data[61]", "u_lane3.result_data[62]", "u_lane3.result_data[63]"]
to     = ["u_merge.result_data[50]", "u_merge.result_data[51]", "u_merge.result_data[52]", "u_merge.result_data[53]",
          "u_merge.result_data[54]", "u_merge.result_data[55]", "u_merge.result_data[56]", "u_merge.result_data[57]",
          "u_merge.result_data[58]", "u_merge.result_data[59]", "u_merge.result_data[60]", "u_merge.result_data[61]",
          "u_merge.result_data[62]", "u_merge.result_data[63]", "u_merge.skid_data[50]", "u_merge.skid_data[51]",
          "u_merge.skid_data[52]", "u_merge.skid_data[53]", "u_merge.skid_data[54]", "u_merge.skid_data[55]",
          "u_merge.skid_data[56]", "u_merge.skid_data[57]", "u_merge.skid_data[58]", "u_merge.skid_data[59]",
          "u_merge.skid_data[60]", "u_merge.skid_data[61]", "u_merge.skid_data[62]", "u_merge.skid_data[63]"]
reason = "bits 63:50 of a lane's result word are tied to zero inside the lane, so its timing view has no arc for them"

# Lane chains start at the top's scan pins
[[crossing]]
scheme = "static"
modes  = ["func"]
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
reason = "in func mode scan_en is held at 0, so the chain inputs reach no register's data and the SDC makes them false (review R10)"
