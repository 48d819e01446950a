include = "signoff/hhm_top.limits.toml"
design = "designs/hhm_top_eco.json"

# The partitions are black boxes in the top's netlist, which the ECO leaves as it is.
[files]
synth = "build/hhm_top/synth.v"
odb = "build/hhm_top_eco/final.odb"
gds = "build/hhm_top_eco/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/hhm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hhm_top_shift.sdc"]

# MACROS

# The kit's model of the register file has other ports than its LEF.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/fakeregfile_128x64.sv"]

# ECO row
[[macro]]
name = "sketch_row"
lef = "build/sketch_row_eco/sketch_row.lef"
gds = "build/sketch_row_eco/final.gds"
lib = { slow = "build/sketch_row_eco/sketch_row_slow.lib", typical = "build/sketch_row_eco/sketch_row_typical.lib", fast = "build/sketch_row_eco/sketch_row_fast.lib" }

[[macro]]
name = "flow_cache"
lef = "build/flow_cache/flow_cache.lef"
gds = "build/flow_cache/final.gds"
lib = { slow = "build/flow_cache/flow_cache_slow.lib", typical = "build/flow_cache/flow_cache_typical.lib", fast = "build/flow_cache/flow_cache_fast.lib" }

# FROZEN LAYOUT
# The top keeps its netlist and layout on the ECO row's views, and only timing repair may resize or buffer.
[frozen]
start = "build/hhm_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "released through a two-flop reset synchroniser in each domain; asserted at any time, which is safe because the APB slave's pickup and its hold registers take the asserted reset from one register (running), and the core's response registers have no reset and load at the same edge as the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["request_reg"]
reason = "four-phase request level into the core"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg"]
reason = "four-phase acknowledge level back to the APB side"

[[crossing]]
scheme = "synchroniser"
from = ["ready_reg"]
reason = "core ready level, which the APB side needs to refuse accesses during reset and the initialisation sweep"

[[crossing]]
scheme = "qualified"
from = ["request_address*", "request_write*"]
reason = "held from before the request rises until the acknowledge falls, and loaded by the core only when the synchronised request starts an access"

[[crossing]]
scheme = "qualified"
from = ["response_data*", "response_error*"]
reason = "loaded before the acknowledge rises and held until the next access, and sampled by the APB side only after the synchronised acknowledge has fallen"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts an access on psel alone, so the access-phase strobe has no load"

# SCAN

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain; each lies only on its chain, from one flop's QN to the next flop's SI"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement"
