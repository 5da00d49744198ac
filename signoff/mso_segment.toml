include = "signoff/mso_segment.limits.toml"
design = "designs/mso_segment.json"

[files]
synth = "build/mso_segment/1_synth.v"
def = "build/mso_segment/6_final.def"
# The filled GDS. Its density is judged at the top, because the partition
# leaves Metal5 and the top metals to the top's fill.
gds = "build/mso_segment/6_filled.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mso_segment.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mso_segment.shift.sdc"]

# Line RAM of the top, which the partition's bench builds around it
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[timing]
max_fanout = 8

# Port budgets
# These are the top's budgets less the top's own share of each path.
#
# Lane data: the top's pins see the data change 2.0 to 3.0 ns after the lane
# clock edge. The partition sits over its lane pins, and the top's port buffer
# and wire add 0.1 to 0.2 ns to the data and to the clock alike, so the window
# at our pins widens by 0.1 ns each way.
[[timing.port]]
name = ["lane0_data*", "lane1_data*"]
modes = ["func"]
input_ns = [1.9, 3.1]
against = "pin"

# Core-side inputs: each comes from a top register (0.6 ns clock to output at
# the slow corner) over up to 1.4 mm of buffered Metal5 (about 1.4 ns) from the
# vertical channel to u_seg0. With 1.5 ns of margin the top takes 3.5 ns, which
# leaves 3.9 ns of the 7.44 ns (period less uncertainty) inside the partition.
# At the fast corner the top's register and shortest wire give at least 0.2 ns,
# which covers up to 0.2 ns of core clock arrival between the top's registers
# and ours, so the earliest arrival is taken as 0.0 ns.
[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

# Core-side outputs: the top's capture register needs 0.3 ns of setup behind
# the same wire (about 1.4 ns), so with margin the top takes 3.5 ns here too.
# For hold the top's register (0.05 ns) and 0.2 ns of clock arrival less its
# shortest wire (0.05 ns) give a requirement of 0.2 ns after our edge.
[[timing.port]]
name = ["pix_*", "sts_*"]
modes = ["func"]
output_ns = [-0.2, 3.5]

# Shift: the top gives 10 ns at its pins and keeps up to 2 ns for its wiring
# and registers between its pins and ours.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after synthesis; the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "lockup latches (sg13g2_dllrq_1) hold the shifted bit for half a cycle where a chain changes clock domain"

# Crossings
[[crossing]]
scheme = "reset"
from = ["lane_rst_n", "core_rst_n", "u_lane0_reset.sync_out", "u_lane1_reset.sync_out", "u_core_reset.sync_out"]
modes = ["func"]
reason = "outside resets, and each domain's reset carried to the other side of a FIFO or handshake through a reset synchronizer, which asserts at once and releases at an edge of the receiving domain's clock. There it clears at once only registers that feed nothing but themselves and the other domain's synchronizers (the FIFO running flags, the overflow toggle and its hold-off, the published requests and the flags that hold them low). Every other register of a crossing, and every register that one feeds or enables, sees the other domain's reset through a synchronizer and changes only at an edge of its own clock, as the unit benches of the FIFO, the elastic buffer, the rate recovery and the segment status show with edge monitors, short resets at many phases and synchronizer stages that resolve late. The deskew FIFO's two sides take one reset pin and clear together, and in test mode every reset bypasses its synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew.u_lane1_fifo.write_gray", "u_deskew.u_lane1_fifo.read_gray", "u_elastic_buffer.u_fifo.write_gray", "u_elastic_buffer.u_fifo.read_gray"]
reason = "Gray pointers of the deskew and elastic-buffer FIFOs, one bit changing a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew.u_lane1_fifo.read_running", "u_elastic_buffer.u_fifo.read_running", "u_elastic_buffer.u_fifo.write_running", "u_elastic_buffer.overflow_toggle", "u_rate_recovery.request", "u_rate_recovery.acknowledge", "u_status.g_lane[*].request", "u_status.g_lane[*].acknowledge"]
reason = "single-bit levels and toggles: each side of a FIFO running, the overflow toggle, and the request and acknowledge of the rate and error-count handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew.aligned", "u_parser.msa_valid", "u_status.lane_locked"]
reason = "lock and alignment levels for the status word and sts_locked, each a register that changes seldom"

[[crossing]]
scheme = "qualified"
from = ["u_deskew.u_lane1_fifo.g_entry[*].entry_data", "u_elastic_buffer.u_fifo.g_entry[*].entry_data"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_rate_recovery.mvid_hold", "u_rate_recovery.nvid_hold", "u_rate_recovery.total_hold", "u_rate_recovery.active_hold", "u_rate_recovery.quotient"]
reason = "the rate and attribute bank, held from the request until the acknowledge returns and loaded in core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.g_lane[*].code_snapshot", "u_status.g_lane[*].disparity_snapshot", "u_status.skew_hold", "u_status.skew_aligned"]
reason = "error-count snapshots, the deskew and its aligned flag, held from the request until the acknowledge returns and added in core on the synchronized request"

# Power
[power]
mode = "func"
workload = "test=workload"
