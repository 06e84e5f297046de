include = "signoff/wba_lane.limits.toml"
design = "designs/wba_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/wba_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wba_lane.shift.sdc"]

# port budgets of the core side, which the top's floorplan shares out: 60% of
# the period outside the lane for every flop-to-flop port, 40% for the
# beat_ready grant, which the lane uses in the cycle it arrives.
[[timing.port]]
name = ["beat_ready"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# in shift mode the functional ports keep their functional windows.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.2, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[files]
synth = "build/lane/results/asap7/wba_lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/wba_lane/base/6_final.odb"
gds = "build/lane/results/asap7/wba_lane/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the lane is tested where it stands, in the top's testbench, whose RTL holds
# the top's register files.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# elastic buffer pointers and the overflow toggle
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.write_gray*", "u_elastic_buffer.read_gray*", "u_elastic_buffer.overflow_toggle*"]
reason = "Gray-coded pointers of the elastic buffer, one bit changing a step, and the overflow toggle"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_entry[*].value*"]
reason = "elastic buffer entries, read only behind the synchronized write pointer"

# the receive reset follows rx_rst_n and the lane's core reset, and the core
# side's path reset follows the receive reset. Each enters only the
# asynchronous flops of a wba_reset_sync.
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_reset_n*", "u_rx_reset_sync.rst_n*"]
modes = ["func"]
reason = "rx_rst_n is asynchronous; the core and receive resets reach the other domain only through reset synchronizers"

# scan_mode masks the flop-driven reset sources in shift, which leaves the pin.
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["shift"]
reason = "rx_rst_n is asynchronous and enters only the reset synchronizers"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched after placement; the RTL declares the ports and ties scan_out low"
