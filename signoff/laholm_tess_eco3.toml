include = "signoff/laholm_tess_eco3.limits.toml"
design = "build/eco3/design.json"
patience = 4

# ECO 3 on the release 1.2 database, in metal only. Design, bench and
# synthesized netlist are those of 1.3.
[files]
synth = "build/eco3/flow/synth.v"
odb = "build/eco3/flow/final.odb"
gds = "build/eco3/flow/final.gds"

[frozen]
start = "build/eco2/flow/final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_0_3_SDFH_0"]
reason = "ECO 3 joins spare cells of 1.2 in metal and via layers only, so every cell, filler, pin and the supply mesh stay as they are; the spare flop that holds STATUS.CONFIG_ERROR is the one new sink of the core_clk tree, on a register bank leaf, because the flag must be clocked in every cycle in which it can set or clear; the logic changes with the function, so it is not kept"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/laholm_tess_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laholm_tess_shift.sdc"]

# MACROS
# The Liberty views are derived under build/ with the clock-pin internal energy removed, so each
# macro counts with the power that the requirements state (power.macro_mw in the limits).
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/flow/views/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "build/flow/views/fakeregfile_32x46.lib" }
model = ["sim/fakeregfile_32x46.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

# CONSTANT REGISTERS
# Synthesis replaces these register bits with constants. The RTL's copies start
# unknown, so what they feed is compared over the random runs.
[[retimed]]
registers = [
  "dp_rcp_detail[26]", "dp_rcp_detail[27]", "dp_rcp_detail[28]", "dp_rcp_detail[29]",
  "dp_rcp_density[26]", "dp_rcp_density[27]", "dp_rcp_density[28]", "dp_rcp_density[29]",
  "u_segmented_scan.intake_rcp_detail[26]", "u_segmented_scan.intake_rcp_detail[27]", "u_segmented_scan.intake_rcp_detail[28]", "u_segmented_scan.intake_rcp_detail[29]",
  "u_segmented_scan.intake_rcp_density[26]", "u_segmented_scan.intake_rcp_density[27]", "u_segmented_scan.intake_rcp_density[28]", "u_segmented_scan.intake_rcp_density[29]",
  "u_segmented_scan.count_rcp_detail[26]", "u_segmented_scan.count_rcp_detail[27]", "u_segmented_scan.count_rcp_detail[28]", "u_segmented_scan.count_rcp_detail[29]",
  "u_segmented_scan.count_rcp_density[26]", "u_segmented_scan.count_rcp_density[27]", "u_segmented_scan.count_rcp_density[28]", "u_segmented_scan.count_rcp_density[29]",
  "u_segmented_scan.entry_rcp_detail[0][26]", "u_segmented_scan.entry_rcp_detail[0][27]", "u_segmented_scan.entry_rcp_detail[0][28]", "u_segmented_scan.entry_rcp_detail[0][29]",
  "u_segmented_scan.entry_rcp_detail[1][26]", "u_segmented_scan.entry_rcp_detail[1][27]", "u_segmented_scan.entry_rcp_detail[1][28]", "u_segmented_scan.entry_rcp_detail[1][29]",
  "u_segmented_scan.entry_rcp_detail[2][26]", "u_segmented_scan.entry_rcp_detail[2][27]", "u_segmented_scan.entry_rcp_detail[2][28]", "u_segmented_scan.entry_rcp_detail[2][29]",
  "u_segmented_scan.entry_rcp_detail[3][26]", "u_segmented_scan.entry_rcp_detail[3][27]", "u_segmented_scan.entry_rcp_detail[3][28]", "u_segmented_scan.entry_rcp_detail[3][29]",
  "u_segmented_scan.entry_rcp_density[0][26]", "u_segmented_scan.entry_rcp_density[0][27]", "u_segmented_scan.entry_rcp_density[0][28]", "u_segmented_scan.entry_rcp_density[0][29]",
  "u_segmented_scan.entry_rcp_density[1][26]", "u_segmented_scan.entry_rcp_density[1][27]", "u_segmented_scan.entry_rcp_density[1][28]", "u_segmented_scan.entry_rcp_density[1][29]",
  "u_segmented_scan.entry_rcp_density[2][26]", "u_segmented_scan.entry_rcp_density[2][27]", "u_segmented_scan.entry_rcp_density[2][28]", "u_segmented_scan.entry_rcp_density[2][29]",
  "u_segmented_scan.entry_rcp_density[3][26]", "u_segmented_scan.entry_rcp_density[3][27]", "u_segmented_scan.entry_rcp_density[3][28]", "u_segmented_scan.entry_rcp_density[3][29]",
  "u_segmented_scan.segment_rcp_detail[0][26]", "u_segmented_scan.segment_rcp_detail[0][27]", "u_segmented_scan.segment_rcp_detail[0][28]", "u_segmented_scan.segment_rcp_detail[0][29]",
  "u_segmented_scan.segment_rcp_detail[1][26]", "u_segmented_scan.segment_rcp_detail[1][27]", "u_segmented_scan.segment_rcp_detail[1][28]", "u_segmented_scan.segment_rcp_detail[1][29]",
  "u_segmented_scan.segment_rcp_detail[2][26]", "u_segmented_scan.segment_rcp_detail[2][27]", "u_segmented_scan.segment_rcp_detail[2][28]", "u_segmented_scan.segment_rcp_detail[2][29]",
  "u_segmented_scan.segment_rcp_detail[3][26]", "u_segmented_scan.segment_rcp_detail[3][27]", "u_segmented_scan.segment_rcp_detail[3][28]", "u_segmented_scan.segment_rcp_detail[3][29]",
  "u_segmented_scan.segment_rcp_density[0][26]", "u_segmented_scan.segment_rcp_density[0][27]", "u_segmented_scan.segment_rcp_density[0][28]", "u_segmented_scan.segment_rcp_density[0][29]",
  "u_segmented_scan.segment_rcp_density[1][26]", "u_segmented_scan.segment_rcp_density[1][27]", "u_segmented_scan.segment_rcp_density[1][28]", "u_segmented_scan.segment_rcp_density[1][29]",
  "u_segmented_scan.segment_rcp_density[2][26]", "u_segmented_scan.segment_rcp_density[2][27]", "u_segmented_scan.segment_rcp_density[2][28]", "u_segmented_scan.segment_rcp_density[2][29]",
  "u_segmented_scan.segment_rcp_density[3][26]", "u_segmented_scan.segment_rcp_density[3][27]", "u_segmented_scan.segment_rcp_density[3][28]", "u_segmented_scan.segment_rcp_density[3][29]",
]
reason = "every entry of the reciprocal ROM has ones in bits 26 to 29 (exponents 121 to 127), so the pipeline bits that carry them are constant"

[[retimed]]
registers = ["u_segmented_scan.place_in_head[0]"]
reason = "lane 0 always lies in the head segment (batch_bound[0][0] is never set), so its flag is constant"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "byte address bits of word registers, ignored as the register map states"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are served alike, and IDLE and BUSY alike, so only htrans[1] is read"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 14 (CLAMP.MAX); counters clear whatever the data"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_reg_bridge.acknowledge", "u_ahb_slave.core_reset_echo", "u_ahb_slave.fabric_reset_notice", "u_reg_bridge.core_reset_notice", "u_reg_bridge.fabric_reset_echo"]
reason = "request and acknowledge levels of the four-phase bridge, and each reset's notice and echo, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_write_data"]
reason = "held stable by the fabric side while the request level is high; the core side loads them only on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.acknowledge_read_data"]
reason = "held by the core side until the acknowledge level falls; the fabric side loads it only on the synchronized rising acknowledge"

[power]
workload = "test=workload"
