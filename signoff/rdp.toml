include = "signoff/rdp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rdp/1_synth.v"
odb = "build/rdp/6_final.odb"
gds = "build/rdp/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
