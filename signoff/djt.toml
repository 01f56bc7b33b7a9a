include = ["signoff/djt.limits.toml", "signoff/djt_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/djt/synth.v"
odb = "build/djt/final.odb"
gds = "build/djt/final.gds"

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "while the chains shift, the reset pins still reach only the reset synchronisers, because scan_en selects the flops' scan inputs and bypasses no reset"

# power
[power]
workload = "test=workload"
