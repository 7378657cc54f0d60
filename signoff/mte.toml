# Mask-test engine sign-off

include = "signoff/mte.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/mte/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/mte/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mte/base/6_final.gds"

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
