include = "signoff/antenna_1g2.toml"

# A metal-only change to the routed layout of the 1.2 GHz grade: make antenna-metal-start copies the start
# to metal_start/ in the level's build folder, and the change's own build folder is given with
# -D build=FOLDER. A change may rewire spare cells on any routing layer, and no cell may be added,
# removed or moved.
[vars]
start = "build/grade1g2"

[frozen]
start = "$start/antenna/metal_start/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell, fill and decap of the base layers in its place"
