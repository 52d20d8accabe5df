# the release 1.1 layout, rebuilt by make release-start
[frozen]
start = "build/fde/start/fde.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.2 is synthesized, placed and routed anew, and keeps the ports, pins, outline and power grid of release 1.1 for the modem top"
