include = "signoff/bodrum_inr.limits.toml"
design = "designs/bodrum_inr.json"

[files]
synth = "build/bodrum_inr/1_synth.v"
def = "build/bodrum_inr/7_final.def"
gds = "build/bodrum_inr/7_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bodrum_inr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bodrum_inr.shift.sdc"]

# PARTITIONS
[[macro]]
name = "inr_slice"
lef = "build/inr_slice/inr_slice.lef"
gds = "build/inr_slice/7_final.gds"
lib = { slow = "build/inr_slice/inr_slice.ss.lib", typical = "build/inr_slice/inr_slice.tt.lib", fast = "build/inr_slice/inr_slice.ff.lib" }

[[macro]]
name = "inr_slot_ctrl"
lef = "build/inr_slot_ctrl/inr_slot_ctrl.lef"
gds = "build/inr_slot_ctrl/7_final.gds"
lib = { slow = "build/inr_slot_ctrl/inr_slot_ctrl.ss.lib", typical = "build/inr_slot_ctrl/inr_slot_ctrl.tt.lib", fast = "build/inr_slot_ctrl/inr_slot_ctrl.ff.lib" }

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of its own domain"

# PORT BUDGETS
# The return handshakes take the budget of their interface.
[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "req_ready"
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "evt_ready"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.250]

# The resets are asynchronous inputs, bounded by a maximum delay into their synchronizers.
[[timing.port]]
name = "*rst*n"
modes = ["func"]
input_ns = [0.0, 0.0]

# Scan shift runs at 10 ns, and the chains' ends take 4 ns each way.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The functional mode holds scan_en at 0 and leaves the scan data ports' setup false, which makes them
# asynchronous inputs here. No flop captures its SI pin while scan_en is 0.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in", "u_slot_ctrl.scan_in"]
modes = ["func"]
reason = "scan data reach only SI pins, which no flop selects while scan_en is held at 0; they shift in the shift mode alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.access_ack", "u_apb_slave.access_request"]
reason = "the APB bridge's four-phase request and acknowledge, each through a two-flop inr_sync of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.access_write", "u_apb_slave.access_address", "u_apb_slave.access_wdata"]
to = ["u_apb_regs.write_q", "u_apb_regs.word_q", "u_apb_regs.wdata_q"]
reason = "held in pclk registers while the request is up; the clk side takes them only after its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.access_rdata", "u_apb_regs.access_error"]
to = ["u_apb_slave.apb_prdata", "u_apb_slave.apb_pslverr"]
reason = "held in clk registers while the acknowledge is up; the pclk side takes them only on its synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
  "evt_data[30]", "evt_data[31]", "evt_data[44]", "evt_data[45]", "evt_data[46]", "evt_data[47]",
  "evt_data[48]", "evt_data[49]", "evt_data[50]", "evt_data[51]", "evt_data[52]", "evt_data[53]",
  "evt_data[54]", "evt_data[55]", "evt_data[56]", "evt_data[57]", "evt_data[58]", "evt_data[59]",
  "evt_data[60]", "evt_data[61]", "evt_data[62]", "evt_data[63]", "m_axis_tuser[26]",
  "m_axis_tuser[27]", "m_axis_tuser[28]", "m_axis_tuser[29]", "m_axis_tuser[30]", "m_axis_tuser[31]"
]
reason = "reserved bits of the completion event and the egress row descriptor, driven to 0 as the interface note requires; event bit 30 is the minimum-contributors flag of the later revision"

[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
  "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
  "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "s_axis_tuser[22]", "s_axis_tuser[23]",
  "s_axis_tuser[24]", "s_axis_tuser[25]", "s_axis_tuser[26]", "s_axis_tuser[27]",
  "s_axis_tuser[28]", "s_axis_tuser[29]", "s_axis_tuser[30]", "s_axis_tuser[31]",
  "s_axis_tuser[32]", "s_axis_tuser[33]", "s_axis_tuser[34]", "s_axis_tuser[35]",
  "s_axis_tuser[36]", "s_axis_tuser[37]", "s_axis_tuser[38]", "s_axis_tuser[39]",
  "s_axis_tuser[40]", "s_axis_tuser[41]", "s_axis_tuser[42]", "s_axis_tuser[43]",
  "s_axis_tuser[44]", "s_axis_tuser[45]", "s_axis_tuser[46]", "s_axis_tuser[47]",
  "s_axis_tuser[48]", "s_axis_tuser[49]", "s_axis_tuser[50]", "s_axis_tuser[51]",
  "s_axis_tuser[52]", "s_axis_tuser[53]", "s_axis_tuser[54]", "s_axis_tuser[55]",
  "s_axis_tuser[56]", "s_axis_tuser[57]", "s_axis_tuser[58]", "s_axis_tuser[59]",
  "s_axis_tuser[60]", "s_axis_tuser[61]", "s_axis_tuser[62]", "s_axis_tuser[63]", "req_data[27]",
  "req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]", "req_data[48]", "req_data[49]",
  "req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]",
  "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]",
  "req_data[62]", "req_data[63]"
]
reason = "reserved bits of the cell descriptor and the slot request, the APB byte offset within a word, and the upper half of APB write data, which no register holds"

# DERIVATIVE TARGETS
# Release 2.0 fits its routing margin into release 1.1's die, takes no more
# total power, and keeps the eight-peer figure within 0.02 of release 1.1's
# 1.00. That figure was measured on the random interleave, which the workload
# run still prints on its own; the run's main figure is the least of three
# arrival orders and is held to the 0.85 floor.
[[goal]]
figure = "die_area_um2"
max = 130748

[[goal]]
figure = "power_mw"
max = 154.9

[[goal]]
figure = "bench_eight_peer_random_beats_per_cycle"
min = 0.98

# POWER
# The activity is the workload run's up to the end of its random interleave
# and that stream's drain: the stimulus of the power figures of the earlier
# releases, which the power target was set against. The cell-major and
# peer-major parts that follow it in the same run measure throughput only.
[power]
workload = "test=workload"
to_ns = "workload_random_end_ns"
