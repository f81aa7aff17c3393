include = ["signoff/suining_tpi.limits.toml", "signoff/power_sources.toml"]
design = "build/eco1/design.json"
patience = 4

# Metal revision 1 on the base's released layout: the patched sources'
# synthesis is the reference netlist, and the layout is the ECO variant eco1
# of the base's build.
[vars]
work = "build/flow"
variant = "eco1"
stage = "6_final"

[files]
synth = "build/eco1/flow/results/ihp-sg13g2/suining_tpi/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/suining_tpi/$variant/$stage.odb"
gds = "$work/results/ihp-sg13g2/suining_tpi/$variant/6_final.gds"

# FROZEN
# Every cell, pin and clock-tree sink of the base stays. The check holds the
# wires of the layers it lists, so these are the masks that revision 1 keeps:
# the fix changes Metal1 to Metal4 and Via1 to Via3 (doc/plan.rst, section
# Metal revision 1).
[frozen]
start = "$work/results/ihp-sg13g2/suining_tpi/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change with the spare cells, routed on Metal2 and Metal3 with every other wire held"

# TARGETS OF THE REVISION
# No cell changes, and only the nets that eco/rev1_spares.txt touches are
# routed again (doc/plan.rst, section Metal revision 1): on the low-power base
# its 24 nets and the 11 signal nets whose Metal2 crosses a newly used spare
# output (three of them shorted to the new nets when they were held), 35 in all.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 35

# The base's power and skew targets hold for the revision too.
[[goal]]
figure = "power_mw"
max = 78.0

[[goal]]
figure = "clock_skew_ns"
max = 0.55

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
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.discard_gray_sys"]
reason = "Gray-coded pointers of the record FIFO, one bit changing per update"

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
reason = "the answer is taken in pclk on the synchronized acknowledge, and clk_smp keeps it until the request falls"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock tree to another"
