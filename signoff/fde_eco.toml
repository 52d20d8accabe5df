include = "signoff/fde.toml"

# A layout ECO starts from the frozen routed database. The eco stage sizes and
# buffers cells, keeps every other cell locked and routes only changed nets.
[frozen]
start = "build/fde/droute/droute.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "a resized cell may move to the nearest legal site, so placement is not frozen"
