# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Scan ports are idle in func. They keep the clock of their chain, and 60% of
# the period stays inside, since chains begin and end deep in the partitions.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 40]

# In shift the functional ports stay timed: the register port keeps its own
# budget on ref_clk, and the shot ports take the test budget on scan_clk.
[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "shot_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "rhc_pll"
lef = "views/rhc_pll.lef"
lib = { slow = "views/rhc_pll_slow.lib", typical = "views/rhc_pll_typ.lib", fast = "views/rhc_pll_fast.lib" }
model = ["views/rhc_pll_model.sv"]

# CROSSINGS
# Register port, reference to core: a four-phase request with held data.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_request"]
reason = "request level of the four-phase handshake, two flops on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_address", "u_reg_port.hold_wdata"]
reason = "held from the request until the acknowledge returns; the core loads them only on the synchronized request"

# Register port, core to reference: the acknowledge with the read data.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_acknowledge"]
reason = "acknowledge level of the four-phase handshake, two flops on ref_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "written only by a core access and never reset, so it holds from the access across a core reset until the next access, which waits for the four-phase handshake to end; the port loads reg_rdata only on the synchronized acknowledge"

# PLL lock, asynchronous to both clocks.
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK"]
to = ["u_pll_ctrl.u_lock_sync.first_stage"]
reason = "LOCK of the PLL into the reference domain, two flops on ref_clk"

[[crossing]]
scheme = "other"
from = ["u_pll.LOCK"]
to = ["u_pll_ctrl.lock_control"]
reason = "the LOCK control point samples LOCK only for scan to observe it; in function the mux ahead of the synchronizer ignores its output"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ref_rst_n", "u_pll.LOCK"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain; LOCK low also resets the core"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ref_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so scan controls every reset"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# POWER
[power]
macro_mw = { rhc_pll = 4.8 }

# COVERAGE
[[coverage.exclude]]
module = "rhc_dispatch"
text = ["default: begin"]
reason = "the state register only ever takes the five named codes of its three bits"
