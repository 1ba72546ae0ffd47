# Late change: the context filter as an ECO on the signed-off database
include = ["signoff/ipf.limits.toml", "signoff/ipf.power.toml", "signoff/ipf.common.toml"]
design = "eco/design.json"

[files]
synth = "build/late/ipf/synth/ipf.v"
odb = "build/late/ipf/final/ipf.odb"
gds = "build/late/ipf/final/ipf.gds"

# Outline, pins and every signed-off cell stay where sign-off left them
[frozen]
start = "build/ipf/final/ipf.odb"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "the change is placed in free rows, so no signed-off cell, macro or pin may move"

# Cells added, removed, resized or moved, as a share of the placed cells of the signed-off database
[[goal]]
figure = "eco_changed_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / (placed_cells - cells_added + cells_removed)"
max = 2.0
