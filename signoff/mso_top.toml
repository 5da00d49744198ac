include = "signoff/mso_top.limits.toml"
design = "designs/mso_top.json"

# The configuration clock is the core clock divided by two outside the block,
# with rising edges aligned at the pins.
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/mso_top/1_synth.v"
def = "build/mso_top/6_final.def"
gds = "build/mso_top/6_filled.gds"

# Corners
# The kit's three corners, and the slow and fast ones again under the names
# that state their RC, for the shift mode alone. They are the same libraries
# and the same extraction; the second names only let the partition's entry
# below give the shift mode its shift-mode timing views. A hardened block's
# timing view holds one mode: in the functional one, core_clk and lane0_clk
# clock the registers, while in shift every register of the partition is on
# its scan_clk pin through its own clock muxes.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[corner]]
name = "slow_1p08V_125C_rcmax"
role = "slow"

[[corner]]
name = "fast_1p32V_m40C_rcmin"
role = "fast"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mso_top.func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/mso_top.shift.sdc"]
corners = ["slow_1p08V_125C_rcmax", "fast_1p32V_m40C_rcmin"]

# Line RAMs and the segment partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "mso_segment"
lef = "build/mso_segment/views/mso_segment.lef"
gds = "build/mso_segment/6_filled.gds"
# Functional views in the func corners, shift views in the shift corners,
# each written in a session of its own (flow/views.tcl)
lib = { slow_1p08V_125C = "build/mso_segment/views/mso_segment_slow.lib", typ_1p20V_25C = "build/mso_segment/views/mso_segment_typ.lib", fast_1p32V_m40C = "build/mso_segment/views/mso_segment_fast.lib", slow_1p08V_125C_rcmax = "build/mso_segment/views/mso_segment_shift_slow.lib", fast_1p32V_m40C_rcmin = "build/mso_segment/views/mso_segment_shift_fast.lib" }

[timing]
max_fanout = 8

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the top's own chains after synthesis; the RTL leaves scan_in[19:16] unread and ties scan_out[19:16] low"

[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "lockup latches (sg13g2_dllrq_1) hold the shifted bit for half a cycle where a chain changes clock domain"

# Unused write data
[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register has bits above 15, so the upper half of the write data and its two byte strobes reach no register"

# Crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rxa_rst_n", "rxb_rst_n"]
to = ["u_seg*.core_rst_n", "u_seg*.lane_rst_n"]
modes = ["func"]
reason = "outside resets into the partitions, whose own configuration follows each to its reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside resets into reset synchronizers, which assert at once and release at an edge of their own clock. In the AXI handshake only the two toggles and handover_live clear at once on the other side's reset, and they feed only themselves and the other side's synchronizer. Every other handshake register, and every register that one enables, sees the other side's reset through a synchronizer and changes at an edge of its own clock, as the unit bench of the AXI front end shows with skewed reset paths and a synchronizer stage that resolves a clock late"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_seg*.scan_in"]
modes = ["func"]
reason = "scan inputs of the partitions, which reach only scan data pins that scan_en holds unselected in this mode"

# Power
[power]
mode = "func"
workload = "test=workload"

# Metal density of the whole block, fill included
[decks]
density = true
