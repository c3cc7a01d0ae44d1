# The part of the sign-off configuration that every release shares: corners, pad views, board load,
# power, crossings and scan

[vars]
build = "build"

# The kit's whole DRC deck: its extra rules too, which a design of over 10,000 cells otherwise leaves out.
[decks]
extra_rules = true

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

# The pad ring's views. Without a [platform] list a run from DEF reads only the standard cells and
# the macros, and stops at the first bond pad.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# board load on the output pads
[[timing.macro_pin]]
name = ["pad_out_clk/pad", "pad_out_valid/pad", "pad_out_data_*/pad", "pad_link_hold/pad"]
reason = "the 10 pF board load is above the output pad's Liberty limits (2.1 pF and 1.2 ns at slow), which lie below any board load, while its delay tables reach it"

# power and IR drop
# The sustained full-load run at the slow corner, fed at the twelve core supply pads where each
# meets its ring. make power-sources prints the feed points from the layout and fails while these differ.
[power]
workload = "test=workload"
corner = "slow_1p08V_125C"
sources.VDD = [["TopMetal1", 2087.32, 2031.0], ["TopMetal2", 611.0, 2087.32], ["TopMetal2", 1713.0, 2087.32], ["TopMetal2", 1542.0, 381.02], ["TopMetal2", 1824.0, 381.02], ["TopMetal1", 381.32, 1353.0]]
sources.VSS = [["TopMetal1", 2070.32, 430.0], ["TopMetal2", 812.0, 2070.32], ["TopMetal2", 1914.0, 2070.32], ["TopMetal2", 1683.0, 398.02], ["TopMetal2", 1965.0, 398.02], ["TopMetal1", 398.32, 1100.0]]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["host_ready"]
reason = "outside pin, taken into the core domain by u_host_ready_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core/u_test_control/phase"]
reason = "the shift phase counter is cleared by rst_n directly; its next value is 0 whenever scan_en is low, so a release that races test_clk leaves it at 0, and testers release rst_n with scan_en low"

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
from = ["u_core/u_link_release/released"]
reason = "link domain release flop, acknowledged into the core domain by u_link_reset_ack_sync"

[[crossing]]
scheme = "reset"
from = ["u_core/u_config_bank/link_reset_request", "u_core/u_config_bank/core_reset_request"]
modes = ["func"]
reason = "soft resets from the register bank, asserted at once and released in each domain by its reset_sync like rst_n"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_link_fifo/words"]
reason = "link FIFO storage, read only at slots that the synchronized write pointer shows as written"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["link_data[0]", "link_data[1]", "link_data[2]", "link_data[3]", "link_data[4]",
         "link_data[5]", "link_data[6]", "link_data[7]", "link_data[8]", "link_data[9]",
         "link_data[10]", "link_data[11]", "link_data[12]", "link_data[13]", "link_data[14]",
         "link_data[15]",
         "out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]", "out_data[4]", "out_data[5]",
         "out_data[6]", "out_data[7]", "out_data[8]", "out_data[9]", "out_data[10]",
         "out_data[11]", "out_data[12]", "out_data[13]", "out_data[14]", "out_data[15]"]
stage = "layout"
reason = "the layout flow swaps in the scan flops, clones the unit clock gates by scan group and stitches the chains from link_data[15:0] to the scan-out muxes of out_data[15:0]"

[[allow]]
what = "latch"
names = ["u_core/scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the link clock root to the core clock root"
