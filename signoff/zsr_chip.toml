include = "signoff/zsr_chip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/zsr_chip.v"
def = "build/layout/final.def"
gds = "build/gds/zsr_chip.gds"

# pad cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["host_ready"]
reason = "outside pin, taken into the core domain by u_host_ready_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, released in each domain by its reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "the reset synchronizers are bypassed in test modes, so that rst_n resets every domain directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_link_fifo/write_gray", "u_core/u_link_fifo/read_gray"]
reason = "Gray pointers of the link FIFO, each through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_link_reset_sync/synced"]
reason = "link domain reset, acknowledged into the core domain by u_link_reset_ack_sync"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["link_data*"]
stage = "layout"
reason = "scan flops, their enable and the chains from the link lanes are added by the layout flow"
