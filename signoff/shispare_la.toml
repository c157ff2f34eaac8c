# ==============================================================================
# shispare_la.toml : sign-off configuration of the analyzer slice
# ==============================================================================

include  = ["signoff/shispare_la.limits.toml", "signoff/shispare_la.flow.toml", "signoff/shispare_la.bumps.toml"]
design   = "design.json"
patience = 4

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to another, transparent while the launching clock is low"

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "APB accesses are word aligned and the register map ignores address bits 1 and 0"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_up_fifo.read_gray", "u_down_fifo.read_gray", "u_up_fifo.write_gray", "u_down_fifo.write_gray"]
reason = "trace FIFO Gray pointers, one bit changes per step, two flops in the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request", "u_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the APB to core bridge, each level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_counters.gray_count"]
reason = "event counters in Gray code, stepping at most once a core cycle, read as differences on apb_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.rate_select", "u_rate_mux.enable_a", "u_rate_mux.enable_b", "power_on_rst"]
reason = "rate select and the power-on term, both registered in apb_clk, into each PLL branch, and each branch enable into the other branch and into apb_clk for RATE_STATUS"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.bridge_write", "u_apb.bridge_wdata", "u_apb.bridge_addr"]
reason = "bridge operands held stable by the APB side from before the request rises until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.bridge_rdata", "u_bridge.bridge_error"]
reason = "bridge read data and error held by the core side while the acknowledge is up, captured on the synchronized acknowledge"

# The chain ends follow the stitching by location. Run 10 ended every chain on
# an apb_rdata or u_counters.count flop; run 15 ends chain 0 on the second
# stage u_counters.u_gray_sync.q[154] and chain 7 on trace_up_data[17].
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "core reset port, asynchronous to every clock, synchronized in core_clk, trace_clk and apb_clk"

[[crossing]]
scheme = "reset"
from   = ["trace_rst_n"]
reason = "trace reset port, asynchronous, synchronized in trace_clk and core_clk"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
reason = "APB reset port, asynchronous, synchronized in apb_clk and core_clk"
