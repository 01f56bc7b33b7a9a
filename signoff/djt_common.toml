# modes
[[mode]]
name = "func"
sdc = ["constraints/djt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/djt_shift.sdc"]

# memories
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after floorplan and stitches the chains after global placement, so synthesis has no chain"

# unread track bits
[[allow]]
what = "unread_input"
names = ["trk_word0[25]", "trk_word0[26]", "trk_word0[27]", "trk_word0[28]", "trk_word0[37]", "trk_word0[38]",
  "trk_word0[39]", "trk_word0[40]", "trk_word0[41]", "trk_word0[42]", "trk_word0[43]", "trk_word0[49]",
  "trk_word0[50]", "trk_word0[51]", "trk_word0[52]", "trk_word0[53]", "trk_word0[54]", "trk_word0[55]",
  "trk_word0[56]", "trk_word0[57]", "trk_word0[58]", "trk_word0[64]", "trk_word0[65]", "trk_word0[66]",
  "trk_word0[67]", "trk_word0[68]", "trk_word0[69]", "trk_word0[70]", "trk_word0[71]", "trk_word0[72]",
  "trk_word0[73]", "trk_word0[74]", "trk_word0[75]", "trk_word0[76]", "trk_word0[77]", "trk_word0[78]",
  "trk_word0[79]", "trk_word0[80]", "trk_word0[81]", "trk_word0[82]", "trk_word0[83]", "trk_word0[84]",
  "trk_word0[85]", "trk_word0[86]", "trk_word0[87]", "trk_word0[88]", "trk_word0[89]", "trk_word0[90]",
  "trk_word0[91]", "trk_word0[92]", "trk_word0[93]", "trk_word0[94]", "trk_word0[95]", "trk_word1[25]",
  "trk_word1[26]", "trk_word1[27]", "trk_word1[28]", "trk_word1[37]", "trk_word1[38]", "trk_word1[39]",
  "trk_word1[40]", "trk_word1[41]", "trk_word1[42]", "trk_word1[43]", "trk_word1[49]", "trk_word1[50]",
  "trk_word1[51]", "trk_word1[52]", "trk_word1[53]", "trk_word1[54]", "trk_word1[55]", "trk_word1[56]",
  "trk_word1[57]", "trk_word1[58]", "trk_word1[64]", "trk_word1[65]", "trk_word1[66]", "trk_word1[67]",
  "trk_word1[68]", "trk_word1[69]", "trk_word1[70]", "trk_word1[71]", "trk_word1[72]", "trk_word1[73]",
  "trk_word1[74]", "trk_word1[75]", "trk_word1[76]", "trk_word1[77]", "trk_word1[78]", "trk_word1[79]",
  "trk_word1[80]", "trk_word1[81]", "trk_word1[82]", "trk_word1[83]", "trk_word1[84]", "trk_word1[85]",
  "trk_word1[86]", "trk_word1[87]", "trk_word1[88]", "trk_word1[89]", "trk_word1[90]", "trk_word1[91]",
  "trk_word1[92]", "trk_word1[93]", "trk_word1[94]", "trk_word1[95]"]
reason = "track-word bits that the plan leaves unread: the low phi0, eta and rinv bits below their table address, z0 and the reserved bits 95:76"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
reason = "the request enters the core through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "held by the host until the acknowledge, and captured in the core under a clock gate that the synchronised request enables"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_ack*"]
reason = "the core's acknowledge returns to cfg_clk through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.core_err*", "u_cfg.core_rdata*"]
reason = "held while the core's acknowledge is high, and captured in cfg_clk flops that the synchronised acknowledge enables"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released into its clock domains through two-flop reset synchronisers"

# power
[power]
workload = "test=workload"
