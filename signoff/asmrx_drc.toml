include = "signoff/asmrx.limits.toml"
design = "design.json"

# The kit's extra DRC rules, run once on each revision's release GDS with
# --only drc; on this die they take about two hours at 4 threads, most of
# it in the latch-up tie rules LU.c and LU.c1.
patience = 6

[vars]
layout = "build/flow/6_final"

[files]
def = "$layout.def"
gds = "$layout.gds"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# DECKS
[decks]
extra_rules = true
