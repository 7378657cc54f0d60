# Mask-test engine ECO 2 sign-off

include = ["signoff/mte.limits.toml", "signoff/power_sources.toml"]
design = "build/eco2/design.json"
patience = 4

# Flow folder of the change; another one for a trial: signoff run ... -D work=build/trial
[vars]
work = "build/eco2/flow"

[files]
# The patched RTL's own synthesis
synth = "$work/results/ihp-sg13g2/mte/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/mte/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/mte/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan flops and chains come from the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flops and stitched into ten chains after synthesis"

# Handshake levels between the clock domains
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack", "u_registers.main_reset", "u_ring_node.req"]
reason = "request, acknowledge and reset indication of the ring bridge, each through two flip-flops"

# Request and response fields
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_body", "u_ring_node.req_command"]
reason = "request fields are held while the request is high and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.ack_status", "u_registers.ack_rdata"]
to = ["u_ring_node.frame_status", "u_ring_node.frame_body"]
reason = "response fields are held while the acknowledge is high and taken once the synchronized acknowledge is seen"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.gen_sync_assert.stage"]
modes = ["func"]
reason = "main reset, synchronized on assertion and release"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.gen_async_assert.stage"]
modes = ["func"]
reason = "ring reset, asserted at once and released through two flip-flops"

# Release 1.4's final database
# The change adds two gates and rewires two pins of in_ready's logic, which
# changes none of the kept properties, so no name is excepted.
[frozen]
start = "build/flow/results/ihp-sg13g2/mte/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 2 feeds in_ready's logic with RUN as it stands after the edge, from two new gates"

# Cells added, moved and removed by the change
# Synthesis of the patched RTL has 54 cells more than release 1.4's (make
# eco2-cells: 25,818 and 25,872), since ABC maps the whole netlist again. The
# edit itself adds two gates, and the router's antenna repair may add a diode
# on each new net.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
