# The bump feed points on M9 for the drop analysis, as the top's power stage writes them
include = ["signoff/chimbote_a2a.limits.toml", "signoff/chimbote_a2a.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/1_synth.v"
odb = "build/top/final/6_final.odb"
gds = "build/top/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chimbote_a2a.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chimbote_a2a.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["memories/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["memories/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["memories/fakeregfile_128x64.sv"]

[[macro]]
name = "dispatch_partition"
lef = "build/top/partition_views/dispatch_partition.lef"
gds = "build/partition/final/6_final.gds"
lib = { slow = "build/top/partition_views/dispatch_partition_slow.lib", fast = "build/top/partition_views/dispatch_partition_fast.lib", typical = "build/top/partition_views/dispatch_partition_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# PORT BUDGETS
# In shift the die-edge ports take 30% of the scan clock's period outside, and the scan ports keep
# that share in both modes. The clock, reset and test pins need only their driver.
[[timing.port]]
name = ["rx*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["tx*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# In func a chain's last lockup latch opens on the falling edge, so scan_out keeps 10% outside.
# Nothing samples it in that mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "rst_n", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.register_idle*", "u_register_port.core_ack*", "u_register_port.core_idle*"]
reason = "the register side's idle flag enters clk, and the core's acknowledge and idle flags enter reg_clk, each through a two-flop bit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.write_hold*", "u_register_port.address_hold*", "u_register_port.wdata_hold*", "u_register_port.rdata_hold*"]
reason = "the request words and the read data are held stable by the four-phase handshake, and are captured only once the synchronized idle flag or acknowledge allows it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously in reset_sync capture flops on clk and on reg_clk, and reach other logic only through two retiming flops"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift the retiming flops behind the reset capture flops are in the chains, so their scan multiplexers hold the captured reset off"

[[crossing]]
scheme = "static"
from = ["u_partition_*.cfg_rdata[28]", "u_partition_*.cfg_rdata[29]", "u_partition_*.cfg_rdata[30]", "u_partition_*.cfg_rdata[31]"]
reason = "read data bits 31 to 28 are tied low inside the partition, since table rows hold 28 bits and status counters 16, so its timing views give these pins no clock"
