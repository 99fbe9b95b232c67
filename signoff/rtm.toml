include = "signoff/rtm.limits.toml"
design = "design.json"

# Time-outs
# The constraint audit of each mode is one single-threaded session over the 142,000 cells
# and 2,059 ports. In the whole sign-off of release 1.1 the audits took 45 minutes (func),
# 44 (bist, beside func) and 36 (shift) at SS, against a default time-out of an hour, and
# on a machine of the same kind at about half the speed they ran past it. Every tool's
# time-out is tripled so that such a machine also finishes.
patience = 3

[files]
synth = "build/flow/synth/rtm.v"
def = "build/flow/final/rtm_final.def"
gds = "build/flow/final/rtm_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/rtm_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rtm_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtm_shift.sdc"]

# SRAMs, with our own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, with scan_out gated by test_mode"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the asynchronous core reset pin enters only the two-stage reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "the BIST start pin is asynchronous in the functional and BIST modes, and its edge is taken after two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regs.ack", "u_core_reset_sync.stage[1]"]
reason = "four-phase request and acknowledge between the fabric and core clocks, and the core reset level that the AHB slave watches"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata"]
reason = "address, direction and write data are held while the request is high and are loaded only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "read data and error are held behind the acknowledge until the request falls, and are taken only once the synchronised acknowledge is seen"

# Inputs that the design never reads
[[allow]]
what = "unread_input"
names = [
  "ack0_data[59]", "ack0_data[60]", "ack0_data[61]", "ack0_data[62]", "ack0_data[63]",
  "ack1_data[59]", "ack1_data[60]", "ack1_data[61]", "ack1_data[62]", "ack1_data[63]",
]
reason = "reserved bits 63 to 59 of the ack format"

[[allow]]
what = "unread_input"
names = [
  "desc_data[22]", "desc_data[23]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]",
  "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]",
  "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]",
  "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]",
  "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]",
  "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]",
  "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]",
  "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]",
]
reason = "reserved bits of the descriptor format, the two above the segment count and the 44 at the top"

[[allow]]
what = "unread_input"
names = [
  "pay_side[7]", "pay_side[8]", "pay_side[9]", "pay_side[10]", "pay_side[11]", "pay_side[12]",
  "pay_side[13]", "pay_side[14]", "pay_side[15]", "pay_side[16]", "pay_side[17]", "pay_side[18]",
  "pay_side[19]", "pay_side[20]", "pay_side[21]", "pay_side[22]", "pay_side[23]", "pay_side[24]",
  "pay_side[25]", "pay_side[26]", "pay_side[27]", "pay_side[28]", "pay_side[29]", "pay_side[30]",
  "pay_side[31]", "pay_side[32]", "pay_side[33]", "pay_side[34]", "pay_side[35]", "pay_side[36]",
  "pay_side[37]", "pay_side[38]", "pay_side[39]", "pay_side[40]", "pay_side[41]", "pay_side[42]",
  "pay_side[43]", "pay_side[44]", "pay_side[45]", "pay_side[46]", "pay_side[47]", "pay_side[48]",
  "pay_side[49]", "pay_side[50]", "pay_side[51]", "pay_side[52]", "pay_side[53]", "pay_side[54]",
  "pay_side[55]", "pay_side[56]", "pay_side[57]", "pay_side[58]", "pay_side[59]", "pay_side[60]",
  "pay_side[61]", "pay_side[62]", "pay_side[63]",
]
reason = "reserved bits 63 to 7 of the payload sideband"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ differ only in HTRANS[0], and the slave treats them alike"

[[allow]]
what = "unread_input"
names = [
  "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
  "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "no register keeps write data bits 31 to 24: NODE_ROUTE holds a 24-bit route and the other fields are narrower, and a counter is cleared by a write of any value"
