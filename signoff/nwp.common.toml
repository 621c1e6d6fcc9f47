# Monarda-NWP sign-off settings shared by the base design and its ECO revisions

# power: the chip feeds both rails from a bump array over the block, 25 um apart in a checkerboard
# with 16 um pads, so each bump feeds the M9 straps of its rail under its pad. No bump lands in
# the notch, which belongs to the transport engine.
[power]
# written by scripts/power_sources.py from build/flow/final.def
sources.VDD = [["M9", 19.980, 12.500], ["M9", 9.180, 12.500], ["M9", 63.180, 12.500], ["M9", 117.180, 12.500], ["M9", 106.380, 12.500], ["M9", 160.380, 12.500], ["M9", 214.380, 12.500], ["M9", 268.380, 12.500], ["M9", 257.580, 12.500], ["M9", 311.580, 12.500], ["M9", 41.580, 37.500], ["M9", 30.780, 37.500], ["M9", 84.780, 37.500], ["M9", 138.780, 37.500], ["M9", 192.780, 37.500], ["M9", 181.980, 37.500], ["M9", 235.980, 37.500], ["M9", 289.980, 37.500], ["M9", 343.980, 37.500], ["M9", 333.180, 37.500], ["M9", 19.980, 62.500], ["M9", 9.180, 62.500], ["M9", 63.180, 62.500], ["M9", 117.180, 62.500], ["M9", 106.380, 62.500], ["M9", 160.380, 62.500], ["M9", 214.380, 62.500], ["M9", 268.380, 62.500], ["M9", 257.580, 62.500], ["M9", 311.580, 62.500], ["M9", 41.580, 87.500], ["M9", 30.780, 87.500], ["M9", 84.780, 87.500], ["M9", 138.780, 87.500], ["M9", 192.780, 87.500], ["M9", 181.980, 87.500], ["M9", 235.980, 87.500], ["M9", 289.980, 87.500], ["M9", 343.980, 87.500], ["M9", 333.180, 87.500], ["M9", 19.980, 112.500], ["M9", 9.180, 112.500], ["M9", 63.180, 112.500], ["M9", 117.180, 112.500], ["M9", 106.380, 112.500], ["M9", 160.380, 112.500], ["M9", 214.380, 112.500], ["M9", 268.380, 112.500], ["M9", 257.580, 112.500], ["M9", 311.580, 112.500], ["M9", 41.580, 137.500], ["M9", 30.780, 137.500], ["M9", 84.780, 137.500], ["M9", 138.780, 137.500], ["M9", 19.980, 162.500], ["M9", 9.180, 162.500], ["M9", 63.180, 162.500], ["M9", 117.180, 162.500], ["M9", 106.380, 162.500], ["M9", 160.380, 162.500], ["M9", 41.580, 187.500], ["M9", 30.780, 187.500], ["M9", 84.780, 187.500], ["M9", 138.780, 187.500], ["M9", 19.980, 212.500], ["M9", 9.180, 212.500], ["M9", 63.180, 212.500], ["M9", 117.180, 212.500], ["M9", 106.380, 212.500], ["M9", 160.380, 212.500], ["M9", 41.580, 237.500], ["M9", 30.780, 237.500], ["M9", 84.780, 237.500], ["M9", 138.780, 237.500]]
sources.VSS = [["M9", 36.180, 12.500], ["M9", 90.180, 12.500], ["M9", 144.180, 12.500], ["M9", 133.380, 12.500], ["M9", 187.380, 12.500], ["M9", 241.380, 12.500], ["M9", 230.580, 12.500], ["M9", 295.380, 12.500], ["M9", 284.580, 12.500], ["M9", 338.580, 12.500], ["M9", 14.580, 37.500], ["M9", 68.580, 37.500], ["M9", 57.780, 37.500], ["M9", 111.780, 37.500], ["M9", 165.780, 37.500], ["M9", 154.980, 37.500], ["M9", 219.780, 37.500], ["M9", 208.980, 37.500], ["M9", 262.980, 37.500], ["M9", 316.980, 37.500], ["M9", 306.180, 37.500], ["M9", 36.180, 62.500], ["M9", 90.180, 62.500], ["M9", 144.180, 62.500], ["M9", 133.380, 62.500], ["M9", 187.380, 62.500], ["M9", 241.380, 62.500], ["M9", 230.580, 62.500], ["M9", 295.380, 62.500], ["M9", 284.580, 62.500], ["M9", 338.580, 62.500], ["M9", 14.580, 87.500], ["M9", 68.580, 87.500], ["M9", 57.780, 87.500], ["M9", 111.780, 87.500], ["M9", 165.780, 87.500], ["M9", 154.980, 87.500], ["M9", 219.780, 87.500], ["M9", 208.980, 87.500], ["M9", 262.980, 87.500], ["M9", 316.980, 87.500], ["M9", 306.180, 87.500], ["M9", 36.180, 112.500], ["M9", 90.180, 112.500], ["M9", 144.180, 112.500], ["M9", 133.380, 112.500], ["M9", 187.380, 112.500], ["M9", 241.380, 112.500], ["M9", 230.580, 112.500], ["M9", 295.380, 112.500], ["M9", 284.580, 112.500], ["M9", 338.580, 112.500], ["M9", 14.580, 137.500], ["M9", 68.580, 137.500], ["M9", 57.780, 137.500], ["M9", 111.780, 137.500], ["M9", 165.780, 137.500], ["M9", 154.980, 137.500], ["M9", 36.180, 162.500], ["M9", 90.180, 162.500], ["M9", 144.180, 162.500], ["M9", 133.380, 162.500], ["M9", 14.580, 187.500], ["M9", 68.580, 187.500], ["M9", 57.780, 187.500], ["M9", 111.780, 187.500], ["M9", 165.780, 187.500], ["M9", 154.980, 187.500], ["M9", 36.180, 212.500], ["M9", 90.180, 212.500], ["M9", 144.180, 212.500], ["M9", 133.380, 212.500], ["M9", 14.580, 237.500], ["M9", 68.580, 237.500], ["M9", 57.780, 237.500], ["M9", 111.780, 237.500], ["M9", 165.780, 237.500], ["M9", 154.980, 237.500]]

[[mode]]
name = "func"
sdc = ["constraints/nwp_func.sdc", "constraints/nwp_interfaces.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nwp_shift.sdc", "constraints/nwp_interfaces.sdc"]

# port drivers and loads, and the budgets of the shift mode
# Each interface takes the weakest driver of its class in the plan: BUFx4-class repeaters for the host
# front end across the chip, the transport engine's BUFx4-class drivers at the notch edges, and the
# neighbouring ring node's BUFx2-class flops.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "host_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 12

[[timing.port]]
name = "fab_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
load_ff = 6

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

# In shift the functional ports keep their functional delays.
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# scan ports, 40% of the period: 0.38 ns idle in func, 4 ns in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# The kit ships no usable model for either SRAM, so the project's own stand in.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asynchronous at its pin and passes a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets off while it shifts, and no chain runs through a reset synchronizer"

# strap
[[crossing]]
scheme = "static"
from = ["ring_id"]
reason = "ring_id is tied at the chip level and never changes while the clocks run"

# ring and core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request*", "u_ring.config_ack*", "u_ring.config_loaded*", "u_ring.status_request*", "u_ring.status_ack*"]
reason = "four-phase request and acknowledge flags of the configuration and status transfers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_*", "u_ring.status_copy*", "u_ring.nsid_table*", "u_ring.ns_refused*"]
reason = "held words, loaded only on a synchronized request and stable until its acknowledge"

# ports that the specification leaves constant or unread
[[allow]]
what = "constant_output"
reason = "completion dwords 0 and 1 are zero, and the SQ head and SQ identifier fields are wider than the 8-bit pointers and 7-bit queue numbers"
names = [
  "host_cq_tdata[0]", "host_cq_tdata[1]", "host_cq_tdata[2]", "host_cq_tdata[3]",
  "host_cq_tdata[4]", "host_cq_tdata[5]", "host_cq_tdata[6]", "host_cq_tdata[7]",
  "host_cq_tdata[8]", "host_cq_tdata[9]", "host_cq_tdata[10]", "host_cq_tdata[11]",
  "host_cq_tdata[12]", "host_cq_tdata[13]", "host_cq_tdata[14]", "host_cq_tdata[15]",
  "host_cq_tdata[16]", "host_cq_tdata[17]", "host_cq_tdata[18]", "host_cq_tdata[19]",
  "host_cq_tdata[20]", "host_cq_tdata[21]", "host_cq_tdata[22]", "host_cq_tdata[23]",
  "host_cq_tdata[24]", "host_cq_tdata[25]", "host_cq_tdata[26]", "host_cq_tdata[27]",
  "host_cq_tdata[28]", "host_cq_tdata[29]", "host_cq_tdata[30]", "host_cq_tdata[31]",
  "host_cq_tdata[32]", "host_cq_tdata[33]", "host_cq_tdata[34]", "host_cq_tdata[35]",
  "host_cq_tdata[36]", "host_cq_tdata[37]", "host_cq_tdata[38]", "host_cq_tdata[39]",
  "host_cq_tdata[40]", "host_cq_tdata[41]", "host_cq_tdata[42]", "host_cq_tdata[43]",
  "host_cq_tdata[44]", "host_cq_tdata[45]", "host_cq_tdata[46]", "host_cq_tdata[47]",
  "host_cq_tdata[48]", "host_cq_tdata[49]", "host_cq_tdata[50]", "host_cq_tdata[51]",
  "host_cq_tdata[52]", "host_cq_tdata[53]", "host_cq_tdata[54]", "host_cq_tdata[55]",
  "host_cq_tdata[56]", "host_cq_tdata[57]", "host_cq_tdata[58]", "host_cq_tdata[59]",
  "host_cq_tdata[60]", "host_cq_tdata[61]", "host_cq_tdata[62]", "host_cq_tdata[63]",
  "host_cq_tdata[72]", "host_cq_tdata[73]", "host_cq_tdata[74]", "host_cq_tdata[75]",
  "host_cq_tdata[76]", "host_cq_tdata[77]", "host_cq_tdata[78]", "host_cq_tdata[79]",
  "host_cq_tdata[87]", "host_cq_tdata[88]", "host_cq_tdata[89]", "host_cq_tdata[90]",
  "host_cq_tdata[91]", "host_cq_tdata[92]", "host_cq_tdata[93]", "host_cq_tdata[94]",
  "host_cq_tdata[95]", "host_cq_tdata[128]", "host_cq_tdata[129]", "host_cq_tdata[130]",
  "host_cq_tdata[131]", "host_cq_tdata[132]", "host_cq_tdata[133]", "host_cq_tdata[134]",
  "host_cq_tdata[135]", "host_cq_tdata[136]", "host_cq_tdata[137]", "host_cq_tdata[138]",
  "host_cq_tdata[139]", "host_cq_tdata[140]", "host_cq_tdata[141]", "host_cq_tdata[142]",
  "host_cq_tdata[143]", "host_cq_tdata[144]", "host_cq_tdata[145]", "host_cq_tdata[146]",
  "host_cq_tdata[147]", "host_cq_tdata[148]", "host_cq_tdata[149]", "host_cq_tdata[150]",
  "host_cq_tdata[151]", "host_cq_tdata[152]", "host_cq_tdata[153]", "host_cq_tdata[154]",
  "host_cq_tdata[155]", "host_cq_tdata[156]", "host_cq_tdata[157]", "host_cq_tdata[158]",
  "host_cq_tdata[159]", "host_cq_tdata[160]", "host_cq_tdata[161]", "host_cq_tdata[162]",
  "host_cq_tdata[163]", "host_cq_tdata[164]", "host_cq_tdata[165]", "host_cq_tdata[166]",
  "host_cq_tdata[167]", "host_cq_tdata[168]", "host_cq_tdata[169]", "host_cq_tdata[170]",
  "host_cq_tdata[171]", "host_cq_tdata[172]", "host_cq_tdata[173]", "host_cq_tdata[174]",
  "host_cq_tdata[175]", "host_cq_tdata[176]", "host_cq_tdata[177]", "host_cq_tdata[178]",
  "host_cq_tdata[179]", "host_cq_tdata[180]", "host_cq_tdata[181]", "host_cq_tdata[182]",
  "host_cq_tdata[183]", "host_cq_tdata[184]", "host_cq_tdata[185]", "host_cq_tdata[186]",
  "host_cq_tdata[187]", "host_cq_tdata[188]", "host_cq_tdata[189]", "host_cq_tdata[190]",
  "host_cq_tdata[191]", "host_cq_tdata[200]", "host_cq_tdata[201]", "host_cq_tdata[202]",
  "host_cq_tdata[203]", "host_cq_tdata[204]", "host_cq_tdata[205]", "host_cq_tdata[206]",
  "host_cq_tdata[207]", "host_cq_tdata[215]", "host_cq_tdata[216]", "host_cq_tdata[217]",
  "host_cq_tdata[218]", "host_cq_tdata[219]", "host_cq_tdata[220]", "host_cq_tdata[221]",
  "host_cq_tdata[222]", "host_cq_tdata[223]"
]

[[allow]]
what = "unread_input"
reason = "submission fields other than opcode, FUSE, CID, NSID, SLBA, NLB and FUA are ignored"
names = [
  "host_sq_tdata[10]", "host_sq_tdata[11]", "host_sq_tdata[12]", "host_sq_tdata[13]",
  "host_sq_tdata[14]", "host_sq_tdata[15]", "host_sq_tdata[64]", "host_sq_tdata[65]",
  "host_sq_tdata[66]", "host_sq_tdata[67]", "host_sq_tdata[68]", "host_sq_tdata[69]",
  "host_sq_tdata[70]", "host_sq_tdata[71]", "host_sq_tdata[72]", "host_sq_tdata[73]",
  "host_sq_tdata[74]", "host_sq_tdata[75]", "host_sq_tdata[76]", "host_sq_tdata[77]",
  "host_sq_tdata[78]", "host_sq_tdata[79]", "host_sq_tdata[80]", "host_sq_tdata[81]",
  "host_sq_tdata[82]", "host_sq_tdata[83]", "host_sq_tdata[84]", "host_sq_tdata[85]",
  "host_sq_tdata[86]", "host_sq_tdata[87]", "host_sq_tdata[88]", "host_sq_tdata[89]",
  "host_sq_tdata[90]", "host_sq_tdata[91]", "host_sq_tdata[92]", "host_sq_tdata[93]",
  "host_sq_tdata[94]", "host_sq_tdata[95]", "host_sq_tdata[96]", "host_sq_tdata[97]",
  "host_sq_tdata[98]", "host_sq_tdata[99]", "host_sq_tdata[100]", "host_sq_tdata[101]",
  "host_sq_tdata[102]", "host_sq_tdata[103]", "host_sq_tdata[104]", "host_sq_tdata[105]",
  "host_sq_tdata[106]", "host_sq_tdata[107]", "host_sq_tdata[108]", "host_sq_tdata[109]",
  "host_sq_tdata[110]", "host_sq_tdata[111]", "host_sq_tdata[112]", "host_sq_tdata[113]",
  "host_sq_tdata[114]", "host_sq_tdata[115]", "host_sq_tdata[116]", "host_sq_tdata[117]",
  "host_sq_tdata[118]", "host_sq_tdata[119]", "host_sq_tdata[120]", "host_sq_tdata[121]",
  "host_sq_tdata[122]", "host_sq_tdata[123]", "host_sq_tdata[124]", "host_sq_tdata[125]",
  "host_sq_tdata[126]", "host_sq_tdata[127]", "host_sq_tdata[128]", "host_sq_tdata[129]",
  "host_sq_tdata[130]", "host_sq_tdata[131]", "host_sq_tdata[132]", "host_sq_tdata[133]",
  "host_sq_tdata[134]", "host_sq_tdata[135]", "host_sq_tdata[136]", "host_sq_tdata[137]",
  "host_sq_tdata[138]", "host_sq_tdata[139]", "host_sq_tdata[140]", "host_sq_tdata[141]",
  "host_sq_tdata[142]", "host_sq_tdata[143]", "host_sq_tdata[144]", "host_sq_tdata[145]",
  "host_sq_tdata[146]", "host_sq_tdata[147]", "host_sq_tdata[148]", "host_sq_tdata[149]",
  "host_sq_tdata[150]", "host_sq_tdata[151]", "host_sq_tdata[152]", "host_sq_tdata[153]",
  "host_sq_tdata[154]", "host_sq_tdata[155]", "host_sq_tdata[156]", "host_sq_tdata[157]",
  "host_sq_tdata[158]", "host_sq_tdata[159]", "host_sq_tdata[160]", "host_sq_tdata[161]",
  "host_sq_tdata[162]", "host_sq_tdata[163]", "host_sq_tdata[164]", "host_sq_tdata[165]",
  "host_sq_tdata[166]", "host_sq_tdata[167]", "host_sq_tdata[168]", "host_sq_tdata[169]",
  "host_sq_tdata[170]", "host_sq_tdata[171]", "host_sq_tdata[172]", "host_sq_tdata[173]",
  "host_sq_tdata[174]", "host_sq_tdata[175]", "host_sq_tdata[176]", "host_sq_tdata[177]",
  "host_sq_tdata[178]", "host_sq_tdata[179]", "host_sq_tdata[180]", "host_sq_tdata[181]",
  "host_sq_tdata[182]", "host_sq_tdata[183]", "host_sq_tdata[184]", "host_sq_tdata[185]",
  "host_sq_tdata[186]", "host_sq_tdata[187]", "host_sq_tdata[188]", "host_sq_tdata[189]",
  "host_sq_tdata[190]", "host_sq_tdata[191]", "host_sq_tdata[192]", "host_sq_tdata[193]",
  "host_sq_tdata[194]", "host_sq_tdata[195]", "host_sq_tdata[196]", "host_sq_tdata[197]",
  "host_sq_tdata[198]", "host_sq_tdata[199]", "host_sq_tdata[200]", "host_sq_tdata[201]",
  "host_sq_tdata[202]", "host_sq_tdata[203]", "host_sq_tdata[204]", "host_sq_tdata[205]",
  "host_sq_tdata[206]", "host_sq_tdata[207]", "host_sq_tdata[208]", "host_sq_tdata[209]",
  "host_sq_tdata[210]", "host_sq_tdata[211]", "host_sq_tdata[212]", "host_sq_tdata[213]",
  "host_sq_tdata[214]", "host_sq_tdata[215]", "host_sq_tdata[216]", "host_sq_tdata[217]",
  "host_sq_tdata[218]", "host_sq_tdata[219]", "host_sq_tdata[220]", "host_sq_tdata[221]",
  "host_sq_tdata[222]", "host_sq_tdata[223]", "host_sq_tdata[224]", "host_sq_tdata[225]",
  "host_sq_tdata[226]", "host_sq_tdata[227]", "host_sq_tdata[228]", "host_sq_tdata[229]",
  "host_sq_tdata[230]", "host_sq_tdata[231]", "host_sq_tdata[232]", "host_sq_tdata[233]",
  "host_sq_tdata[234]", "host_sq_tdata[235]", "host_sq_tdata[236]", "host_sq_tdata[237]",
  "host_sq_tdata[238]", "host_sq_tdata[239]", "host_sq_tdata[240]", "host_sq_tdata[241]",
  "host_sq_tdata[242]", "host_sq_tdata[243]", "host_sq_tdata[244]", "host_sq_tdata[245]",
  "host_sq_tdata[246]", "host_sq_tdata[247]", "host_sq_tdata[248]", "host_sq_tdata[249]",
  "host_sq_tdata[250]", "host_sq_tdata[251]", "host_sq_tdata[252]", "host_sq_tdata[253]",
  "host_sq_tdata[254]", "host_sq_tdata[255]", "host_sq_tdata[256]", "host_sq_tdata[257]",
  "host_sq_tdata[258]", "host_sq_tdata[259]", "host_sq_tdata[260]", "host_sq_tdata[261]",
  "host_sq_tdata[262]", "host_sq_tdata[263]", "host_sq_tdata[264]", "host_sq_tdata[265]",
  "host_sq_tdata[266]", "host_sq_tdata[267]", "host_sq_tdata[268]", "host_sq_tdata[269]",
  "host_sq_tdata[270]", "host_sq_tdata[271]", "host_sq_tdata[272]", "host_sq_tdata[273]",
  "host_sq_tdata[274]", "host_sq_tdata[275]", "host_sq_tdata[276]", "host_sq_tdata[277]",
  "host_sq_tdata[278]", "host_sq_tdata[279]", "host_sq_tdata[280]", "host_sq_tdata[281]",
  "host_sq_tdata[282]", "host_sq_tdata[283]", "host_sq_tdata[284]", "host_sq_tdata[285]",
  "host_sq_tdata[286]", "host_sq_tdata[287]", "host_sq_tdata[288]", "host_sq_tdata[289]",
  "host_sq_tdata[290]", "host_sq_tdata[291]", "host_sq_tdata[292]", "host_sq_tdata[293]",
  "host_sq_tdata[294]", "host_sq_tdata[295]", "host_sq_tdata[296]", "host_sq_tdata[297]",
  "host_sq_tdata[298]", "host_sq_tdata[299]", "host_sq_tdata[300]", "host_sq_tdata[301]",
  "host_sq_tdata[302]", "host_sq_tdata[303]", "host_sq_tdata[304]", "host_sq_tdata[305]",
  "host_sq_tdata[306]", "host_sq_tdata[307]", "host_sq_tdata[308]", "host_sq_tdata[309]",
  "host_sq_tdata[310]", "host_sq_tdata[311]", "host_sq_tdata[312]", "host_sq_tdata[313]",
  "host_sq_tdata[314]", "host_sq_tdata[315]", "host_sq_tdata[316]", "host_sq_tdata[317]",
  "host_sq_tdata[318]", "host_sq_tdata[319]", "host_sq_tdata[400]", "host_sq_tdata[401]",
  "host_sq_tdata[402]", "host_sq_tdata[403]", "host_sq_tdata[404]", "host_sq_tdata[405]",
  "host_sq_tdata[406]", "host_sq_tdata[407]", "host_sq_tdata[408]", "host_sq_tdata[409]",
  "host_sq_tdata[410]", "host_sq_tdata[411]", "host_sq_tdata[412]", "host_sq_tdata[413]",
  "host_sq_tdata[415]", "host_sq_tdata[416]", "host_sq_tdata[417]", "host_sq_tdata[418]",
  "host_sq_tdata[419]", "host_sq_tdata[420]", "host_sq_tdata[421]", "host_sq_tdata[422]",
  "host_sq_tdata[423]", "host_sq_tdata[424]", "host_sq_tdata[425]", "host_sq_tdata[426]",
  "host_sq_tdata[427]", "host_sq_tdata[428]", "host_sq_tdata[429]", "host_sq_tdata[430]",
  "host_sq_tdata[431]", "host_sq_tdata[432]", "host_sq_tdata[433]", "host_sq_tdata[434]",
  "host_sq_tdata[435]", "host_sq_tdata[436]", "host_sq_tdata[437]", "host_sq_tdata[438]",
  "host_sq_tdata[439]", "host_sq_tdata[440]", "host_sq_tdata[441]", "host_sq_tdata[442]",
  "host_sq_tdata[443]", "host_sq_tdata[444]", "host_sq_tdata[445]", "host_sq_tdata[446]",
  "host_sq_tdata[447]", "host_sq_tdata[448]", "host_sq_tdata[449]", "host_sq_tdata[450]",
  "host_sq_tdata[451]", "host_sq_tdata[452]", "host_sq_tdata[453]", "host_sq_tdata[454]",
  "host_sq_tdata[455]", "host_sq_tdata[456]", "host_sq_tdata[457]", "host_sq_tdata[458]",
  "host_sq_tdata[459]", "host_sq_tdata[460]", "host_sq_tdata[461]", "host_sq_tdata[462]",
  "host_sq_tdata[463]", "host_sq_tdata[464]", "host_sq_tdata[465]", "host_sq_tdata[466]",
  "host_sq_tdata[467]", "host_sq_tdata[468]", "host_sq_tdata[469]", "host_sq_tdata[470]",
  "host_sq_tdata[471]", "host_sq_tdata[472]", "host_sq_tdata[473]", "host_sq_tdata[474]",
  "host_sq_tdata[475]", "host_sq_tdata[476]", "host_sq_tdata[477]", "host_sq_tdata[478]",
  "host_sq_tdata[479]", "host_sq_tdata[480]", "host_sq_tdata[481]", "host_sq_tdata[482]",
  "host_sq_tdata[483]", "host_sq_tdata[484]", "host_sq_tdata[485]", "host_sq_tdata[486]",
  "host_sq_tdata[487]", "host_sq_tdata[488]", "host_sq_tdata[489]", "host_sq_tdata[490]",
  "host_sq_tdata[491]", "host_sq_tdata[492]", "host_sq_tdata[493]", "host_sq_tdata[494]",
  "host_sq_tdata[495]", "host_sq_tdata[496]", "host_sq_tdata[497]", "host_sq_tdata[498]",
  "host_sq_tdata[499]", "host_sq_tdata[500]", "host_sq_tdata[501]", "host_sq_tdata[502]",
  "host_sq_tdata[503]", "host_sq_tdata[504]", "host_sq_tdata[505]", "host_sq_tdata[506]",
  "host_sq_tdata[507]", "host_sq_tdata[508]", "host_sq_tdata[509]", "host_sq_tdata[510]",
  "host_sq_tdata[511]"
]

[[allow]]
what = "unread_input"
reason = "a response is read for its capsule tag (CID bits 11:0) and status only"
names = [
  "fab_rx_tdata[0]", "fab_rx_tdata[1]", "fab_rx_tdata[2]", "fab_rx_tdata[3]", "fab_rx_tdata[4]",
  "fab_rx_tdata[5]", "fab_rx_tdata[6]", "fab_rx_tdata[7]", "fab_rx_tdata[8]", "fab_rx_tdata[9]",
  "fab_rx_tdata[10]", "fab_rx_tdata[11]", "fab_rx_tdata[12]", "fab_rx_tdata[13]",
  "fab_rx_tdata[14]", "fab_rx_tdata[15]", "fab_rx_tdata[16]", "fab_rx_tdata[17]",
  "fab_rx_tdata[18]", "fab_rx_tdata[19]", "fab_rx_tdata[20]", "fab_rx_tdata[21]",
  "fab_rx_tdata[22]", "fab_rx_tdata[23]", "fab_rx_tdata[24]", "fab_rx_tdata[25]",
  "fab_rx_tdata[26]", "fab_rx_tdata[27]", "fab_rx_tdata[28]", "fab_rx_tdata[29]",
  "fab_rx_tdata[30]", "fab_rx_tdata[31]", "fab_rx_tdata[32]", "fab_rx_tdata[33]",
  "fab_rx_tdata[34]", "fab_rx_tdata[35]", "fab_rx_tdata[36]", "fab_rx_tdata[37]",
  "fab_rx_tdata[38]", "fab_rx_tdata[39]", "fab_rx_tdata[40]", "fab_rx_tdata[41]",
  "fab_rx_tdata[42]", "fab_rx_tdata[43]", "fab_rx_tdata[44]", "fab_rx_tdata[45]",
  "fab_rx_tdata[46]", "fab_rx_tdata[47]", "fab_rx_tdata[48]", "fab_rx_tdata[49]",
  "fab_rx_tdata[50]", "fab_rx_tdata[51]", "fab_rx_tdata[52]", "fab_rx_tdata[53]",
  "fab_rx_tdata[54]", "fab_rx_tdata[55]", "fab_rx_tdata[56]", "fab_rx_tdata[57]",
  "fab_rx_tdata[58]", "fab_rx_tdata[59]", "fab_rx_tdata[60]", "fab_rx_tdata[61]",
  "fab_rx_tdata[62]", "fab_rx_tdata[63]", "fab_rx_tdata[64]", "fab_rx_tdata[65]",
  "fab_rx_tdata[66]", "fab_rx_tdata[67]", "fab_rx_tdata[68]", "fab_rx_tdata[69]",
  "fab_rx_tdata[70]", "fab_rx_tdata[71]", "fab_rx_tdata[72]", "fab_rx_tdata[73]",
  "fab_rx_tdata[74]", "fab_rx_tdata[75]", "fab_rx_tdata[76]", "fab_rx_tdata[77]",
  "fab_rx_tdata[78]", "fab_rx_tdata[79]", "fab_rx_tdata[80]", "fab_rx_tdata[81]",
  "fab_rx_tdata[82]", "fab_rx_tdata[83]", "fab_rx_tdata[84]", "fab_rx_tdata[85]",
  "fab_rx_tdata[86]", "fab_rx_tdata[87]", "fab_rx_tdata[88]", "fab_rx_tdata[89]",
  "fab_rx_tdata[90]", "fab_rx_tdata[91]", "fab_rx_tdata[92]", "fab_rx_tdata[93]",
  "fab_rx_tdata[94]", "fab_rx_tdata[95]", "fab_rx_tdata[108]", "fab_rx_tdata[109]",
  "fab_rx_tdata[110]", "fab_rx_tdata[111]", "fab_rx_tdata[112]"
]

[[allow]]
what = "unread_input"
reason = "doorbell bits 23:16 are reserved, and value bits 15:8 are beyond the largest queue of 256 entries"
names = [
  "host_db_tdata[8]", "host_db_tdata[9]", "host_db_tdata[10]", "host_db_tdata[11]",
  "host_db_tdata[12]", "host_db_tdata[13]", "host_db_tdata[14]", "host_db_tdata[15]",
  "host_db_tdata[16]", "host_db_tdata[17]", "host_db_tdata[18]", "host_db_tdata[19]",
  "host_db_tdata[20]", "host_db_tdata[21]", "host_db_tdata[22]", "host_db_tdata[23]"
]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by place, so the RTL ties scan_out low"
