# Mask-test engine ECO 1 sign-off

include = ["signoff/mte.limits.toml", "signoff/power_sources.toml"]
design = "build/eco1/design.json"
patience = 4

# Flow folder of the change; another one for a trial: signoff run ... -D work=build/trial
[vars]
work = "build/eco1/flow"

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
# The new flops and their clock, reset and scan enable buffers are the
# change itself, with ECO 2's two gates. The record_violated flop and the 16 gates that only it and
# the old pass rule used are removed (eco1_removed.txt of the change).
[frozen]
start = "build/flow/results/ihp-sg13g2/mte/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_registers.allow*", "eco1_*", "u_result.record_violated*", "place18736", "place19141",
  "_37517_", "_37518_", "_37519_", "_37520_", "_37521_", "_37522_", "_37523_", "_37524_", "_37525_",
  "_37526_", "_37527_", "_37528_", "_37534_", "_37535_"]
reason = "ECO 1 adds the ALLOW register with its clock, reset and scan enable buffers and replaces the record_violated flop and the gates of the old pass rule"

# Cells added, moved and removed by the change
# Synthesis of the patched RTL, ECO 2's patches included, has 632 cells more
# than release 1.4's (make eco1-cells: 25,818 and 26,450), so the change may
# add twice that.
[[goal]]
figure = "cells_added"
max = 1264

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 17
