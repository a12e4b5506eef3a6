include = "signoff/putian_qe.limits.toml"
design = "design.json"
patience = 4

# The database is the final one; an earlier stage can be judged with -D stage=NAME.
[vars]
stage = "final"
flow = "build/flow"

[files]
synth = "$flow/synth/putian_qe.v"
odb = "$flow/$stage/putian_qe.odb"
gds = "$flow/final/putian_qe.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/putian_qe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/putian_qe_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis by the project's own script"

# STRUCTURE
# Bits that the interface fixes at zero or leaves unused; each entry lists them bit by bit.
[[allow]]
what = "constant_output"
names = ["cq_addr[0]", "cq_addr[1]", "cq_addr[2]", "cq_addr[3]", "cq_addr[4]", "cq_addr[48]", "cq_addr[49]", "cq_addr[50]", "cq_addr[51]", "cq_addr[52]", "cq_addr[53]", "cq_addr[54]", "cq_addr[55]", "cq_addr[56]", "cq_addr[57]", "cq_addr[58]", "cq_addr[59]", "cq_addr[60]", "cq_addr[61]", "cq_addr[62]", "cq_addr[63]"]
reason = "record addresses are 32-byte aligned (bits [4:0]) and bits [63:48] are zero, as the interface defines them"

[[allow]]
what = "constant_output"
names = ["cq_data[140]", "cq_data[141]", "cq_data[142]", "cq_data[143]", "cq_data[145]", "cq_data[146]", "cq_data[147]", "cq_data[148]", "cq_data[149]", "cq_data[150]", "cq_data[151]", "cq_data[152]", "cq_data[153]", "cq_data[154]", "cq_data[155]", "cq_data[156]", "cq_data[157]", "cq_data[158]", "cq_data[159]", "cq_data[160]", "cq_data[161]", "cq_data[162]", "cq_data[163]", "cq_data[164]", "cq_data[165]", "cq_data[166]", "cq_data[167]", "cq_data[168]", "cq_data[169]", "cq_data[170]", "cq_data[171]", "cq_data[172]", "cq_data[173]", "cq_data[174]", "cq_data[175]", "cq_data[176]", "cq_data[177]", "cq_data[178]", "cq_data[179]", "cq_data[180]", "cq_data[181]", "cq_data[182]", "cq_data[183]", "cq_data[184]", "cq_data[185]", "cq_data[186]", "cq_data[187]", "cq_data[188]", "cq_data[189]", "cq_data[190]", "cq_data[191]", "cq_data[192]", "cq_data[193]", "cq_data[194]", "cq_data[195]", "cq_data[196]", "cq_data[197]", "cq_data[198]", "cq_data[199]", "cq_data[200]", "cq_data[201]", "cq_data[202]", "cq_data[203]", "cq_data[204]", "cq_data[205]", "cq_data[206]", "cq_data[207]", "cq_data[208]", "cq_data[209]", "cq_data[210]", "cq_data[211]", "cq_data[212]", "cq_data[213]", "cq_data[214]", "cq_data[215]", "cq_data[216]", "cq_data[217]", "cq_data[218]", "cq_data[219]", "cq_data[220]", "cq_data[221]", "cq_data[222]", "cq_data[223]", "cq_data[224]", "cq_data[225]", "cq_data[226]", "cq_data[227]", "cq_data[228]", "cq_data[229]", "cq_data[230]", "cq_data[231]", "cq_data[232]", "cq_data[233]", "cq_data[234]", "cq_data[235]", "cq_data[236]", "cq_data[237]", "cq_data[238]", "cq_data[239]", "cq_data[240]", "cq_data[241]", "cq_data[242]", "cq_data[243]", "cq_data[244]", "cq_data[245]", "cq_data[246]", "cq_data[247]", "cq_data[248]", "cq_data[249]", "cq_data[250]", "cq_data[251]", "cq_data[252]", "cq_data[253]", "cq_data[254]", "cq_data[255]"]
reason = "reserved_index [143:140] and reserved [255:145] of the completion record are zero by the interface"

[[allow]]
what = "constant_output"
names = ["df_data[0]", "df_data[1]", "df_data[2]", "df_data[3]", "df_data[4]", "df_data[5]", "df_data[40]", "df_data[41]", "df_data[42]", "df_data[43]", "df_data[44]", "df_data[45]", "df_data[46]", "df_data[47]", "df_data[48]", "df_data[49]", "df_data[50]", "df_data[51]", "df_data[52]", "df_data[53]", "df_data[54]", "df_data[55]", "df_data[56]", "df_data[57]", "df_data[58]", "df_data[59]", "df_data[60]", "df_data[61]", "df_data[62]", "df_data[63]", "df_data[76]", "df_data[77]", "df_data[78]", "df_data[79]", "df_data[80]", "df_data[81]", "df_data[82]", "df_data[83]", "df_data[84]", "df_data[85]", "df_data[86]", "df_data[87]", "df_data[88]", "df_data[89]", "df_data[90]", "df_data[91]", "df_data[92]", "df_data[93]", "df_data[94]", "df_data[95]"]
reason = "fetch addresses are 64-byte aligned (bits [5:0]), address bits [63:40] and reserved [95:76] are zero by the interface"

[[allow]]
what = "constant_output"
names = ["mem_req_data[37]", "mem_req_data[38]", "mem_req_data[39]", "mem_req_data[40]", "mem_req_data[41]", "mem_req_data[42]", "mem_req_data[43]", "mem_req_data[44]", "mem_req_data[45]", "mem_req_data[46]", "mem_req_data[47]", "mem_req_data[48]", "mem_req_data[49]", "mem_req_data[50]", "mem_req_data[51]", "mem_req_data[52]", "mem_req_data[53]", "mem_req_data[54]", "mem_req_data[55]", "mem_req_data[56]", "mem_req_data[57]", "mem_req_data[58]", "mem_req_data[59]", "mem_req_data[60]", "mem_req_data[61]", "mem_req_data[62]", "mem_req_data[63]"]
reason = "bit 37 of the fill tag and reserved [63:38] are zero by the interface"

[[allow]]
what = "constant_output"
names = ["tx_data[46]", "tx_data[47]"]
reason = "reserved [47:46] of the translated request header is zero by the interface"

[[allow]]
what = "unread_input"
names = ["db_data[20]", "db_data[21]", "db_data[22]", "db_data[23]", "db_data[24]", "db_data[25]", "db_data[26]", "db_data[27]", "db_data[28]", "db_data[29]", "db_data[30]", "db_data[31]", "db_data[32]", "db_data[33]", "db_data[34]", "db_data[35]", "db_data[36]", "db_data[37]", "db_data[38]", "db_data[39]", "db_data[40]", "db_data[41]", "db_data[42]", "db_data[43]", "db_data[44]", "db_data[45]", "db_data[46]", "db_data[47]", "db_data[48]", "db_data[49]", "db_data[50]", "db_data[51]", "db_data[52]", "db_data[53]", "db_data[54]", "db_data[55]", "db_data[56]", "db_data[57]", "db_data[58]", "db_data[59]", "db_data[60]", "db_data[61]", "db_data[62]", "db_data[63]", "db_data[76]", "db_data[77]", "db_data[78]", "db_data[79]", "db_data[80]", "db_data[81]", "db_data[82]", "db_data[83]", "db_data[84]", "db_data[85]", "db_data[86]", "db_data[87]", "db_data[88]", "db_data[89]", "db_data[90]", "db_data[91]", "db_data[92]", "db_data[93]", "db_data[94]", "db_data[95]", "db_data[96]", "db_data[97]", "db_data[98]", "db_data[99]", "db_data[100]", "db_data[101]", "db_data[102]", "db_data[103]", "db_data[104]", "db_data[105]", "db_data[106]", "db_data[107]", "db_data[108]", "db_data[109]", "db_data[110]", "db_data[111]", "db_data[112]", "db_data[113]", "db_data[114]", "db_data[115]", "db_data[116]", "db_data[117]", "db_data[118]", "db_data[119]", "db_data[120]", "db_data[121]", "db_data[122]", "db_data[123]", "db_data[124]", "db_data[125]", "db_data[126]", "db_data[127]"]
reason = "window [63:20] is decoded by the host interface, index bits [79:76], unused_cq and unused_high are ignored, as the interface defines them"

[[allow]]
what = "unread_input"
names = ["mem_rsp_data[60]", "mem_rsp_data[61]", "mem_rsp_data[62]", "mem_rsp_data[63]", "mem_rsp_data[73]", "mem_rsp_data[74]", "mem_rsp_data[75]", "mem_rsp_data[76]", "mem_rsp_data[77]", "mem_rsp_data[78]", "mem_rsp_data[79]", "mem_rsp_data[80]", "mem_rsp_data[81]", "mem_rsp_data[82]", "mem_rsp_data[83]", "mem_rsp_data[84]", "mem_rsp_data[85]", "mem_rsp_data[86]", "mem_rsp_data[87]", "mem_rsp_data[88]", "mem_rsp_data[89]", "mem_rsp_data[90]", "mem_rsp_data[91]", "mem_rsp_data[92]", "mem_rsp_data[93]", "mem_rsp_data[94]", "mem_rsp_data[95]", "mem_rsp_data[96]", "mem_rsp_data[97]", "mem_rsp_data[98]", "mem_rsp_data[99]", "mem_rsp_data[100]", "mem_rsp_data[101]", "mem_rsp_data[102]", "mem_rsp_data[103]", "mem_rsp_data[104]", "mem_rsp_data[105]", "mem_rsp_data[106]", "mem_rsp_data[107]", "mem_rsp_data[108]", "mem_rsp_data[109]", "mem_rsp_data[110]", "mem_rsp_data[111]", "mem_rsp_data[112]", "mem_rsp_data[113]", "mem_rsp_data[114]", "mem_rsp_data[115]", "mem_rsp_data[116]", "mem_rsp_data[117]", "mem_rsp_data[118]", "mem_rsp_data[119]", "mem_rsp_data[120]", "mem_rsp_data[121]", "mem_rsp_data[122]", "mem_rsp_data[123]", "mem_rsp_data[124]", "mem_rsp_data[125]", "mem_rsp_data[126]", "mem_rsp_data[127]"]
reason = "reserved [63:60] of the key entry and reserved [127:73] of the fill return are not used"

[[allow]]
what = "unread_input"
names = ["wr_data[11]", "wr_data[12]", "wr_data[13]", "wr_data[14]", "wr_data[15]", "wr_data[16]", "wr_data[17]", "wr_data[18]", "wr_data[19]", "wr_data[20]", "wr_data[21]", "wr_data[22]", "wr_data[23]", "wr_data[24]", "wr_data[25]", "wr_data[26]", "wr_data[27]", "wr_data[28]", "wr_data[29]", "wr_data[30]", "wr_data[31]", "wr_data[64]", "wr_data[65]", "wr_data[66]", "wr_data[67]", "wr_data[68]", "wr_data[69]", "wr_data[70]", "wr_data[71]", "wr_data[72]", "wr_data[73]", "wr_data[74]", "wr_data[75]", "wr_data[76]", "wr_data[77]", "wr_data[78]", "wr_data[79]", "wr_data[80]", "wr_data[81]", "wr_data[82]", "wr_data[83]", "wr_data[84]", "wr_data[85]", "wr_data[86]", "wr_data[87]", "wr_data[88]", "wr_data[89]", "wr_data[90]", "wr_data[91]", "wr_data[92]", "wr_data[93]", "wr_data[94]", "wr_data[95]", "wr_data[96]", "wr_data[97]", "wr_data[98]", "wr_data[99]", "wr_data[100]", "wr_data[101]", "wr_data[102]", "wr_data[103]", "wr_data[104]", "wr_data[105]", "wr_data[106]", "wr_data[107]", "wr_data[108]", "wr_data[109]", "wr_data[110]", "wr_data[111]", "wr_data[112]", "wr_data[113]", "wr_data[114]", "wr_data[115]", "wr_data[116]", "wr_data[117]", "wr_data[118]", "wr_data[119]", "wr_data[120]", "wr_data[121]", "wr_data[122]", "wr_data[123]", "wr_data[124]", "wr_data[125]", "wr_data[126]", "wr_data[127]"]
reason = "flags [15:11], reserved [31:16] and user [127:64] of the work request header are not used by the block"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["bridge_acknowledge", "bridge_request", "sweep_done"]
reason = "levels of the register bridge's four-phase handshake and the end of the initialization sweep, each held until answered, into qe_sync"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset.u_ring_sync.first_stage", "u_reset.u_ring_sync.second_stage"]
reason = "asserted asynchronously, released by the reset synchronizer of clk_ring"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset.u_core_sync.first_stage", "u_reset.u_core_sync.second_stage"]
reason = "asserted asynchronously, released by the reset synchronizer of clk_core"

[[crossing]]
scheme = "qualified"
from = ["bridge_status", "bridge_read_data"]
reason = "response of the register bridge, held in clk_core until the ring node sees the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["bridge_address", "bridge_write", "bridge_write_data"]
reason = "request of the register bridge, held in clk_ring until the core sees the synchronized request"

# MUTANTS
[[mutants.keep]]
module = "fakeram_256x128"
reason = "simulation model of a hard macro, not design logic"

[[mutants.keep]]
module = "fakeram_256x64"
reason = "simulation model of a hard macro, not design logic"

[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "simulation model of a hard macro, not design logic"
