# the ECO trial's sign-off (make eco-trial): the common part with the trial's files, and its final layout
# against its routed start, a copy of the main build's routed database
include = "signoff/renfrew_eq.common.toml"

[files]
synth = "build/eco_trial/1_synth.v"
odb = "build/eco_trial/6_final.odb"
gds = "build/eco_trial/6_final.gds"

# a round keeps the logic but for its sizes and buffers, every start cell in its place, and the pins, their
# order and the outline. Run 24's trial (23 cells added, none moved or removed) passed every item with no
# except entry: added buffers are allowed under logic, and placement counts only moved or removed start cells.
[frozen]
start = "build/eco_trial/5_2_route.odb"
keep = ["logic", "placement", "pins", "pin_order", "outline"]
