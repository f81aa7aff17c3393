include = ["signoff/suining_tpi.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The flow's work folder and the database that the layout checks read, the
# ECO stage's variant; -D points a working run at another build, variant or
# stage. Synthesis is always the base variant's.
[vars]
work = "build/flow"
variant = "eco"
stage = "6_final"

[files]
synth = "$work/results/ihp-sg13g2/suining_tpi/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/suining_tpi/$variant/$stage.odb"
gds = "$work/results/ihp-sg13g2/suining_tpi/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# DECKS
# The kit's extra rules take over an hour at this size and are left out, as
# at a release of over 10,000 cells.
[decks]
extra_rules = false

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement"

# CROSSINGS
# In test mode the reset pins bypass their synchronizers and reach the flops
# directly. The tester holds them inactive while the chains shift.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_smp_n", "rst_sys_n", "presetn"]
reason = "test-mode reset bypass, with the pins held inactive by the tester during shift"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_sys_n", "presetn"]
to = ["u_rst_smp.stage", "u_rst_sys.stage", "u_rst_p.stage"]
reason = "each reset pin enters its own domain through a four-stage chain, so assertion and release both land on clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.smp_busy"]
gated_by = ["test_mode"]
reason = "four-phase handshake of the register bridge between pclk and clk_smp, and the clk_smp half's busy level"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded pointers of the record FIFO, one bit changing per update"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.discard_gray_sys"]
reason = "Gray-coded discard count, one bit per step; rst_sys_n clears it on one edge, so clk_smp passes the synchronized count on only when two successive samples agree"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_smp.stage[3]", "u_rst_sys.stage[3]"]
gated_by = ["test_mode"]
reason = "a domain's reset state is read as a level by the other half of the bridge or FIFO, which holds its side while the other is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_row[*].row_data"]
to = ["u_fifo.rec_data"]
reason = "a FIFO row is read only after its write has been seen through the synchronized write pointer, and it does not change until the read pointer passes it"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_addr", "u_bridge.held_wdata", "u_bridge.held_write"]
to = ["u_bridge.access_addr", "u_bridge.access_wdata", "u_bridge.access_write"]
reason = "the held access is taken in clk_smp on the synchronized request, and pclk keeps it until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.answer_rdata", "u_bridge.answer_error"]
to = ["u_bridge.prdata", "u_bridge.pslverr"]
reason = "the answer is written in clk_smp before the acknowledge rises and taken in pclk on the synchronized acknowledge; it has no reset, and no access starts again before the request has fallen, so rst_smp_n leaves it unchanged while pclk can still take it"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock tree to another"

# POWER AND CLOCK TREE
# Targets of the low-power base (doc/plan.rst, section Clock trees): power on
# the bench workload at typical, and the clk_smp tree's skew with a margin
# inside the specification's 0.6 ns.
[[goal]]
figure = "power_mw"
max = 78.0

[[goal]]
figure = "clock_skew_ns"
max = 0.55
