include = "signoff/nzega_meu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/nzega_meu.v"
def = "build/layout/8_final.def"
gds = "build/layout/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nzega_meu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nzega_meu_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[decks]
extra_rules = false
