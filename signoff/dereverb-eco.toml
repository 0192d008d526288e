include = "signoff/dereverb.limits.toml"
design = "build/hold_irq/src/design.json"
patience = 3

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
