include = "signoff/belel_urx.limits.toml"
design = "design.json"

# The timing audit of the functional mode at the slow corner needs more than an hour at this size.
patience = 3

[vars]
synth = "build/flow/syn/belel_urx.v"
final = "build/flow/orfs/results/asap7/belel_urx/base/6_final"

[files]
synth = "$synth"
def = "$final.def"
gds = "$final.gds"

# FROZEN
# A chip that took release 1.0's views swaps this layout in place, so its ports, pins and outline stay. The
# reference holds only those of release 1.0's routed DEF (make frozen-reference). Placement, the clock tree and
# the routes are new.
[frozen]
start = "signoff/belel_urx.frozen.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the repaired 48-channel level replaces the views of release 1.0, with the same pins and outline"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The OCC control flops run on the free functional clocks in shift too, so those clocks keep their figures there.
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["mac_clk"]
modes = ["shift"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.0384]

# REPAIR RUNS
# The bench has twelve runs at most, and the design description holds the ten of the released bench, which the
# bench check runs. The six directed runs of the repaired faults and count_reset run as a second bench of the same
# top, which the coverage and mutant checks take like the first.
[[extra_bench]]
top = "belel_urx_tb"
files = ["tb/urx_ref_pkg.sv", "tb/belel_urx_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=sbit", "+test=ahb_reset", "+test=strays48", "+test=ctx_reset", "+test=short_frames", "+test=ts_hold", "+test=count_reset"]

# FAULTS
# One-line faults of the RTL that the bench must show: planted in a copy of the project, each makes its directed
# run fail with the line named here, and the run passes without it (tb/bench.mk, bench-faults).
[[fault]]
name = "session_drop_duplicate_without_reset"
patch = "tests/cases/bench_session_drop_duplicate_without_reset.patch"
command = "make --no-print-directory bench BENCH_PLUSARGS=+test=count_reset"
says = "counter DROP_DUPLICATE reads 1, model 0"

[[fault]]
name = "ahb_wdata_in_every_data_cycle"
patch = "tests/cases/bench_ahb_wdata_in_every_data_cycle.patch"
command = "make --no-print-directory bench BENCH_PLUSARGS=+test=ahb_reset"
says = "after the fall, then resp 0 and"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["map_data[0]", "map_data[1]", "map_data[2]", "map_data[3]", "map_data[4]", "map_data[5]", "map_data[6]", "map_data[7]", "ahb_trans[0]"]
reason = "bits 7 to 0 are reserved in both MAP word types, and the slave needs only the top bit of ahb_trans to tell a transfer from an idle or busy cycle"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_mac_fifo/write_gray*", "u_mac_fifo/read_gray*", "u_mac_fifo/drop_gray*", "u_mac_fifo/stop_request*", "u_mac_fifo/flush_ack*"]
reason = "Gray write and read pointers, the Gray count of dropped frames, and the stop and flush acknowledge levels, each through a two-flop urx_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mac_fifo/sideband*"]
reason = "sideband flops are written behind the write pointer and read only below the synchronised write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_timestamp/ts_gray*"]
reason = "the timestamp crosses Gray coded through a 32-bit two-flop urx_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_timestamp/jump_toggle*"]
reason = "a level that flips once for each timestamp step other than +1, at most once a ts_clk cycle, through a two-flop urx_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb/request_q", "u_regs/ack_q"]
reason = "register request and acknowledge levels of the four-phase handshake, each through a two-flop urx_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb/address_q*", "u_ahb/write_q", "u_ahb/wdata_q*", "u_regs/read_data_q*"]
reason = "request address, direction and write data are held from the request until the acknowledge, and read data from the acknowledge until the request falls"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync/rst_out", "u_mac_rst_sync/rst_out"]
reason = "the synchronised core or MAC reset tells the other side of the MAC crossing that its partner is in reset, through a two-flop urx_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mac_rst_n", "hresetn", "ts_rst_n"]
modes = ["func"]
reason = "each reset port enters its own domain through a three-flop urx_reset_sync, and ts_rst_n also enters the core domain through one of its own"
