# the floorplan of release 1.4, which the pdn stage writes and make signoff checks by its md5
# Release 1.5 places, builds the clock tree and routes again on it, so only
# the outline, the pins and the M8 to M9 grid that the modem top has
# integrated are kept.
[frozen]
start = "build/fde/pdn/pdn.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.5 designs the register clock tree and runs the back end again from placement on the release 1.4 floorplan, so placement and clock tree are new and only what the top has integrated stays"
