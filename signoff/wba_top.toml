# the IR feed points are generated from the top's grid by scripts/bump_sources.tcl
include = ["signoff/wba_top.limits.toml", "signoff/wba_top.sources.toml"]
design = "designs/wba_top.json"

# the top holds eight lanes and 21 memories in about 70 times the lane's
# area, so every tool gets three times its time-out.
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/wba_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wba_top.shift.sdc"]

# scan ports take 60% of scan_clk's period outside the block in shift mode.
# In function mode they carry no data and take 10%. In shift
# mode the functional ports keep their functional windows.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = ["phy*_data", "phy*_prim", "phy*_valid"]
modes = ["shift"]
input_ns = [0.2, 0.75]

[[timing.port]]
name = ["cmd_*", "xrdy_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["be_*"]
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_mode", "scan_en"]
modes = ["func", "shift"]
input_pct = [0, 60]

[files]
synth = "build/top/results/asap7/wba_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/wba_top/base/6_final.odb"
gds = "build/top/results/asap7/wba_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# the lane's views are written from its database, one corner a session.
[[macro]]
name = "wba_lane"
lef = "build/top/lane_views/wba_lane.lef"
gds = "build/lane/results/asap7/wba_lane/base/6_final.gds"
lib = { slow = "build/top/lane_views/wba_lane_slow.lib", typical = "build/top/lane_views/wba_lane_typical.lib", fast = "build/top/lane_views/wba_lane_fast.lib" }

# configuration and snapshot handshakes between apb_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_request", "u_regs.snap_request", "u_stats.cfg_acknowledge", "u_stats.snap_acknowledge", "u_stats.ready_flag"]
reason = "request and acknowledge levels of the configuration and snapshot handshakes, and the core's ready flag"

# the snapshot registers' clear, listed ahead of the snapshot data
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snap_hold"]
reason = "the clear of the snapshot registers at either reset: a level from a flop that the register side drops one apb_clk cycle after its last possible read of them, taken through a two-flop synchronizer to core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_value*", "u_stats.snap_*"]
reason = "the configuration word changes only in the cycle its request toggles or at the register side's reset, and the core side takes it only while the synchronized request differs from its acknowledge; the snapshot counters change only by one copy for each SNAPSHOT request, made while the register side waits for its acknowledge or refuses core registers, or by a clear while the synchronized snap_hold is 0, which the register side drops one apb_clk cycle after the last edge at which it can read them"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_sync.toggle_q*", "u_event_sync.g_bit[*].u_sync_toggle.q"]
reason = "interrupt event toggles to apb_clk and their return to core_clk"

# each lane's receive reset enters the hardened lane, whose own sign-off
# checks the synchronizer behind its pin
[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
reason = "rx_rst_nN goes straight to lane N's rx_rst_n pin and only to its reset synchronizer inside the lane"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "asynchronous resets, each entering only reset synchronizers: core_rst_n one on core_clk and one on apb_clk, apb_rst_n one on apb_clk and one on core_clk"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and stitched after placement; the RTL ties its own scan outputs low"

# register interface bits that no register uses
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "every register but ID is 16 bits wide or less, and these are the zero bits of ID's 57424101h"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pwdata[7]"]
reason = "apb_pprot is not used, and every writable field lies in bits 15:0 with none in bit 7 (CTRL 0 and 15:8, MAX_BURST 6:0, IRQ 5:0)"
