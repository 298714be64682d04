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

# Fixed-zero fields
[[allow]]
what   = "unread_input"
names  = ["env_rsp_data[213]", "env_rsp_data[214]", "env_rsp_data[215]", "env_rsp_data[216]",
          "env_rsp_data[217]", "env_rsp_data[218]", "env_rsp_data[219]", "env_rsp_data[220]",
          "env_rsp_data[221]", "env_rsp_data[222]", "env_rsp_data[223]", "env_rsp_data[224]",
          "env_rsp_data[225]", "env_rsp_data[226]", "env_rsp_data[227]", "env_rsp_data[228]",
          "env_rsp_data[229]", "env_rsp_data[230]", "env_rsp_data[231]", "env_rsp_data[232]",
          "env_rsp_data[233]", "env_rsp_data[234]", "env_rsp_data[235]", "env_rsp_data[236]",
          "env_rsp_data[237]", "env_rsp_data[238]", "env_rsp_data[239]", "env_rsp_data[240]",
          "env_rsp_data[241]", "env_rsp_data[242]", "env_rsp_data[243]", "env_rsp_data[244]",
          "env_rsp_data[245]", "env_rsp_data[246]", "env_rsp_data[247]", "env_rsp_data[248]",
          "env_rsp_data[249]", "env_rsp_data[250]", "env_rsp_data[251]", "env_rsp_data[252]",
          "env_rsp_data[253]", "env_rsp_data[254]", "env_rsp_data[255]"]
reason = "bits 255:213 of an environment entry are zero, and the top's return buses carry only bits 212:0"

[[allow]]
what   = "unread_input"
names  = ["lib_rsp_data0[48]", "lib_rsp_data0[49]", "lib_rsp_data0[50]", "lib_rsp_data0[51]",
          "lib_rsp_data0[52]", "lib_rsp_data0[53]", "lib_rsp_data0[54]", "lib_rsp_data0[55]",
          "lib_rsp_data0[56]", "lib_rsp_data0[57]", "lib_rsp_data0[58]", "lib_rsp_data0[59]",
          "lib_rsp_data0[60]", "lib_rsp_data0[61]", "lib_rsp_data0[62]", "lib_rsp_data0[63]",
          "lib_rsp_data0[64]", "lib_rsp_data0[65]", "lib_rsp_data0[66]", "lib_rsp_data0[67]",
          "lib_rsp_data0[68]", "lib_rsp_data0[69]", "lib_rsp_data0[70]", "lib_rsp_data0[71]",
          "lib_rsp_data0[72]", "lib_rsp_data0[73]", "lib_rsp_data0[74]", "lib_rsp_data0[75]",
          "lib_rsp_data0[76]", "lib_rsp_data0[77]", "lib_rsp_data0[78]", "lib_rsp_data0[79]",
          "lib_rsp_data0[80]", "lib_rsp_data0[81]", "lib_rsp_data0[82]", "lib_rsp_data0[83]",
          "lib_rsp_data0[84]", "lib_rsp_data0[85]", "lib_rsp_data0[86]", "lib_rsp_data0[87]",
          "lib_rsp_data0[88]", "lib_rsp_data0[89]", "lib_rsp_data0[90]", "lib_rsp_data0[91]",
          "lib_rsp_data0[92]", "lib_rsp_data0[93]", "lib_rsp_data0[94]", "lib_rsp_data0[95]",
          "lib_rsp_data0[96]", "lib_rsp_data0[97]", "lib_rsp_data0[98]", "lib_rsp_data0[99]",
          "lib_rsp_data0[100]", "lib_rsp_data0[101]", "lib_rsp_data0[102]", "lib_rsp_data0[103]",
          "lib_rsp_data0[104]", "lib_rsp_data0[105]", "lib_rsp_data0[106]", "lib_rsp_data0[107]",
          "lib_rsp_data0[108]", "lib_rsp_data0[109]", "lib_rsp_data0[110]", "lib_rsp_data0[111]",
          "lib_rsp_data0[112]", "lib_rsp_data0[113]", "lib_rsp_data0[114]", "lib_rsp_data0[115]",
          "lib_rsp_data0[116]", "lib_rsp_data0[117]", "lib_rsp_data0[118]", "lib_rsp_data0[119]",
          "lib_rsp_data0[120]", "lib_rsp_data0[121]", "lib_rsp_data0[122]", "lib_rsp_data0[123]",
          "lib_rsp_data0[124]", "lib_rsp_data0[125]", "lib_rsp_data0[126]", "lib_rsp_data0[127]",
          "lib_rsp_data0[128]", "lib_rsp_data0[129]", "lib_rsp_data0[130]", "lib_rsp_data0[131]",
          "lib_rsp_data0[132]", "lib_rsp_data0[133]", "lib_rsp_data0[134]", "lib_rsp_data0[135]",
          "lib_rsp_data0[136]", "lib_rsp_data0[137]", "lib_rsp_data0[138]", "lib_rsp_data0[139]",
          "lib_rsp_data0[140]", "lib_rsp_data0[141]", "lib_rsp_data0[142]", "lib_rsp_data0[143]",
          "lib_rsp_data0[144]", "lib_rsp_data0[145]", "lib_rsp_data0[146]", "lib_rsp_data0[147]",
          "lib_rsp_data0[148]", "lib_rsp_data0[149]", "lib_rsp_data0[150]", "lib_rsp_data0[151]",
          "lib_rsp_data0[152]", "lib_rsp_data0[153]", "lib_rsp_data0[154]", "lib_rsp_data0[155]",
          "lib_rsp_data0[156]", "lib_rsp_data0[157]", "lib_rsp_data0[158]", "lib_rsp_data0[159]",
          "lib_rsp_data0[160]", "lib_rsp_data0[161]", "lib_rsp_data0[162]", "lib_rsp_data0[163]",
          "lib_rsp_data0[164]", "lib_rsp_data0[165]", "lib_rsp_data0[166]", "lib_rsp_data0[167]",
          "lib_rsp_data0[168]", "lib_rsp_data0[169]", "lib_rsp_data0[170]", "lib_rsp_data0[171]",
          "lib_rsp_data0[172]", "lib_rsp_data0[173]", "lib_rsp_data0[174]", "lib_rsp_data0[175]",
          "lib_rsp_data0[176]", "lib_rsp_data0[177]", "lib_rsp_data0[178]", "lib_rsp_data0[179]",
          "lib_rsp_data0[180]", "lib_rsp_data0[181]", "lib_rsp_data0[182]", "lib_rsp_data0[183]",
          "lib_rsp_data0[184]", "lib_rsp_data0[185]", "lib_rsp_data0[186]", "lib_rsp_data0[187]",
          "lib_rsp_data0[188]", "lib_rsp_data0[189]", "lib_rsp_data0[190]", "lib_rsp_data0[191]",
          "lib_rsp_data0[192]", "lib_rsp_data0[193]", "lib_rsp_data0[194]", "lib_rsp_data0[195]",
          "lib_rsp_data0[196]", "lib_rsp_data0[197]", "lib_rsp_data0[198]", "lib_rsp_data0[199]",
          "lib_rsp_data0[200]", "lib_rsp_data0[201]", "lib_rsp_data0[202]", "lib_rsp_data0[203]",
          "lib_rsp_data0[204]", "lib_rsp_data0[205]", "lib_rsp_data0[206]", "lib_rsp_data0[207]",
          "lib_rsp_data0[208]", "lib_rsp_data0[209]", "lib_rsp_data0[210]", "lib_rsp_data0[211]",
          "lib_rsp_data0[212]", "lib_rsp_data0[213]", "lib_rsp_data0[214]", "lib_rsp_data0[215]",
          "lib_rsp_data0[216]", "lib_rsp_data0[217]", "lib_rsp_data0[218]", "lib_rsp_data0[219]",
          "lib_rsp_data0[220]", "lib_rsp_data0[221]", "lib_rsp_data0[222]", "lib_rsp_data0[223]",
          "lib_rsp_data0[224]", "lib_rsp_data0[225]", "lib_rsp_data0[226]", "lib_rsp_data0[227]",
          "lib_rsp_data0[228]", "lib_rsp_data0[229]", "lib_rsp_data0[230]", "lib_rsp_data0[231]",
          "lib_rsp_data0[232]", "lib_rsp_data0[233]", "lib_rsp_data0[234]", "lib_rsp_data0[235]",
          "lib_rsp_data0[236]", "lib_rsp_data0[237]", "lib_rsp_data0[238]", "lib_rsp_data0[239]",
          "lib_rsp_data0[240]", "lib_rsp_data0[241]", "lib_rsp_data0[242]", "lib_rsp_data0[243]",
          "lib_rsp_data0[244]", "lib_rsp_data0[245]", "lib_rsp_data0[246]", "lib_rsp_data0[247]",
          "lib_rsp_data0[248]", "lib_rsp_data0[249]", "lib_rsp_data0[250]", "lib_rsp_data0[251]",
          "lib_rsp_data0[252]", "lib_rsp_data0[253]", "lib_rsp_data0[254]", "lib_rsp_data0[255]"]
reason = "only bits 47:0 of a library entry can be non-zero, and the library buses carry only those bits"

[[allow]]
what   = "unread_input"
names  = ["lib_rsp_data1[48]", "lib_rsp_data1[49]", "lib_rsp_data1[50]", "lib_rsp_data1[51]",
          "lib_rsp_data1[52]", "lib_rsp_data1[53]", "lib_rsp_data1[54]", "lib_rsp_data1[55]",
          "lib_rsp_data1[56]", "lib_rsp_data1[57]", "lib_rsp_data1[58]", "lib_rsp_data1[59]",
          "lib_rsp_data1[60]", "lib_rsp_data1[61]", "lib_rsp_data1[62]", "lib_rsp_data1[63]",
          "lib_rsp_data1[64]", "lib_rsp_data1[65]", "lib_rsp_data1[66]", "lib_rsp_data1[67]",
          "lib_rsp_data1[68]", "lib_rsp_data1[69]", "lib_rsp_data1[70]", "lib_rsp_data1[71]",
          "lib_rsp_data1[72]", "lib_rsp_data1[73]", "lib_rsp_data1[74]", "lib_rsp_data1[75]",
          "lib_rsp_data1[76]", "lib_rsp_data1[77]", "lib_rsp_data1[78]", "lib_rsp_data1[79]",
          "lib_rsp_data1[80]", "lib_rsp_data1[81]", "lib_rsp_data1[82]", "lib_rsp_data1[83]",
          "lib_rsp_data1[84]", "lib_rsp_data1[85]", "lib_rsp_data1[86]", "lib_rsp_data1[87]",
          "lib_rsp_data1[88]", "lib_rsp_data1[89]", "lib_rsp_data1[90]", "lib_rsp_data1[91]",
          "lib_rsp_data1[92]", "lib_rsp_data1[93]", "lib_rsp_data1[94]", "lib_rsp_data1[95]",
          "lib_rsp_data1[96]", "lib_rsp_data1[97]", "lib_rsp_data1[98]", "lib_rsp_data1[99]",
          "lib_rsp_data1[100]", "lib_rsp_data1[101]", "lib_rsp_data1[102]", "lib_rsp_data1[103]",
          "lib_rsp_data1[104]", "lib_rsp_data1[105]", "lib_rsp_data1[106]", "lib_rsp_data1[107]",
          "lib_rsp_data1[108]", "lib_rsp_data1[109]", "lib_rsp_data1[110]", "lib_rsp_data1[111]",
          "lib_rsp_data1[112]", "lib_rsp_data1[113]", "lib_rsp_data1[114]", "lib_rsp_data1[115]",
          "lib_rsp_data1[116]", "lib_rsp_data1[117]", "lib_rsp_data1[118]", "lib_rsp_data1[119]",
          "lib_rsp_data1[120]", "lib_rsp_data1[121]", "lib_rsp_data1[122]", "lib_rsp_data1[123]",
          "lib_rsp_data1[124]", "lib_rsp_data1[125]", "lib_rsp_data1[126]", "lib_rsp_data1[127]",
          "lib_rsp_data1[128]", "lib_rsp_data1[129]", "lib_rsp_data1[130]", "lib_rsp_data1[131]",
          "lib_rsp_data1[132]", "lib_rsp_data1[133]", "lib_rsp_data1[134]", "lib_rsp_data1[135]",
          "lib_rsp_data1[136]", "lib_rsp_data1[137]", "lib_rsp_data1[138]", "lib_rsp_data1[139]",
          "lib_rsp_data1[140]", "lib_rsp_data1[141]", "lib_rsp_data1[142]", "lib_rsp_data1[143]",
          "lib_rsp_data1[144]", "lib_rsp_data1[145]", "lib_rsp_data1[146]", "lib_rsp_data1[147]",
          "lib_rsp_data1[148]", "lib_rsp_data1[149]", "lib_rsp_data1[150]", "lib_rsp_data1[151]",
          "lib_rsp_data1[152]", "lib_rsp_data1[153]", "lib_rsp_data1[154]", "lib_rsp_data1[155]",
          "lib_rsp_data1[156]", "lib_rsp_data1[157]", "lib_rsp_data1[158]", "lib_rsp_data1[159]",
          "lib_rsp_data1[160]", "lib_rsp_data1[161]", "lib_rsp_data1[162]", "lib_rsp_data1[163]",
          "lib_rsp_data1[164]", "lib_rsp_data1[165]", "lib_rsp_data1[166]", "lib_rsp_data1[167]",
          "lib_rsp_data1[168]", "lib_rsp_data1[169]", "lib_rsp_data1[170]", "lib_rsp_data1[171]",
          "lib_rsp_data1[172]", "lib_rsp_data1[173]", "lib_rsp_data1[174]", "lib_rsp_data1[175]",
          "lib_rsp_data1[176]", "lib_rsp_data1[177]", "lib_rsp_data1[178]", "lib_rsp_data1[179]",
          "lib_rsp_data1[180]", "lib_rsp_data1[181]", "lib_rsp_data1[182]", "lib_rsp_data1[183]",
          "lib_rsp_data1[184]", "lib_rsp_data1[185]", "lib_rsp_data1[186]", "lib_rsp_data1[187]",
          "lib_rsp_data1[188]", "lib_rsp_data1[189]", "lib_rsp_data1[190]", "lib_rsp_data1[191]",
          "lib_rsp_data1[192]", "lib_rsp_data1[193]", "lib_rsp_data1[194]", "lib_rsp_data1[195]",
          "lib_rsp_data1[196]", "lib_rsp_data1[197]", "lib_rsp_data1[198]", "lib_rsp_data1[199]",
          "lib_rsp_data1[200]", "lib_rsp_data1[201]", "lib_rsp_data1[202]", "lib_rsp_data1[203]",
          "lib_rsp_data1[204]", "lib_rsp_data1[205]", "lib_rsp_data1[206]", "lib_rsp_data1[207]",
          "lib_rsp_data1[208]", "lib_rsp_data1[209]", "lib_rsp_data1[210]", "lib_rsp_data1[211]",
          "lib_rsp_data1[212]", "lib_rsp_data1[213]", "lib_rsp_data1[214]", "lib_rsp_data1[215]",
          "lib_rsp_data1[216]", "lib_rsp_data1[217]", "lib_rsp_data1[218]", "lib_rsp_data1[219]",
          "lib_rsp_data1[220]", "lib_rsp_data1[221]", "lib_rsp_data1[222]", "lib_rsp_data1[223]",
          "lib_rsp_data1[224]", "lib_rsp_data1[225]", "lib_rsp_data1[226]", "lib_rsp_data1[227]",
          "lib_rsp_data1[228]", "lib_rsp_data1[229]", "lib_rsp_data1[230]", "lib_rsp_data1[231]",
          "lib_rsp_data1[232]", "lib_rsp_data1[233]", "lib_rsp_data1[234]", "lib_rsp_data1[235]",
          "lib_rsp_data1[236]", "lib_rsp_data1[237]", "lib_rsp_data1[238]", "lib_rsp_data1[239]",
          "lib_rsp_data1[240]", "lib_rsp_data1[241]", "lib_rsp_data1[242]", "lib_rsp_data1[243]",
          "lib_rsp_data1[244]", "lib_rsp_data1[245]", "lib_rsp_data1[246]", "lib_rsp_data1[247]",
          "lib_rsp_data1[248]", "lib_rsp_data1[249]", "lib_rsp_data1[250]", "lib_rsp_data1[251]",
          "lib_rsp_data1[252]", "lib_rsp_data1[253]", "lib_rsp_data1[254]", "lib_rsp_data1[255]"]
reason = "only bits 47:0 of a library entry can be non-zero, and the library buses carry only those bits"

[[allow]]
what   = "unread_input"
names  = ["query_data[195]", "query_data[196]", "query_data[197]", "query_data[198]",
          "query_data[199]", "query_data[216]", "query_data[217]", "query_data[218]",
          "query_data[219]", "query_data[220]", "query_data[221]", "query_data[222]",
          "query_data[223]", "query_data[224]", "query_data[225]", "query_data[226]",
          "query_data[227]", "query_data[228]", "query_data[229]", "query_data[230]",
          "query_data[231]", "query_data[232]", "query_data[233]", "query_data[234]",
          "query_data[235]", "query_data[236]", "query_data[237]", "query_data[238]",
          "query_data[239]", "query_data[240]", "query_data[241]", "query_data[242]",
          "query_data[243]", "query_data[244]", "query_data[245]", "query_data[246]",
          "query_data[247]", "query_data[248]", "query_data[249]", "query_data[250]",
          "query_data[251]", "query_data[252]", "query_data[253]", "query_data[254]",
          "query_data[255]"]
reason = "bits 199:195 and 255:216 of a query word are zero fields"

[[allow]]
what   = "constant_output"
names  = ["result_data[50]", "result_data[51]", "result_data[52]", "result_data[53]",
          "result_data[54]", "result_data[55]", "result_data[56]", "result_data[57]",
          "result_data[58]", "result_data[59]", "result_data[60]", "result_data[61]",
          "result_data[62]", "result_data[63]"]
reason = "bits 63:50 of a result word are a zero field"
