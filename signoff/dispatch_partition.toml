include = "signoff/dispatch_partition.limits.toml"
design = "designs/dispatch_partition.json"

[files]
synth = "build/partition/synth/1_synth.v"
odb = "build/partition/final/6_final.odb"
gds = "build/partition/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dispatch_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dispatch_partition.shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["memories/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["memories/fakeregfile_128x64.sv"]

# The counter macros sit in the top, which the bench simulates around this partition
[[macro]]
name = "fakeregfile_64x64"
model = ["memories/fakeregfile_64x64.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain leaves through a lockup latch, open while the clock is low, so the stitch to the next partition keeps half a shift period of hold margin"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "a table row is 28 bits wide, so the top four bits of a register read from a partition are always 0"

[[allow]]
what = "unread_input"
names = ["cfg_timeout[0]", "cfg_timeout[1]", "cfg_timeout[2]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the region age counts in steps of eight cycles, so the timeout's three low bits are not used, and a table row takes only 28 bits of write data"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# PORT BUDGETS
# The die-edge budgets repeat the specification's limits; the spine and scan pins are
# register to register and take the shares derived in the floorplan document.
[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["tx*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["tx*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 34]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["alloc_*", "cfg_*", "rst"]
modes = ["func", "shift"]
input_ns = [0.012, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rx*", "alloc_*", "cfg_*", "rst", "busy", "scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"
