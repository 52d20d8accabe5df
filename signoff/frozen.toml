# the release 1.2 layout, which the port_buffers stage writes before its change
[frozen]
start = "build/fde/port_buffers/start.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]
reason = "release 1.3 buffers the five outputs whose nets also drive gates inside the block, on the final database of release 1.2, and keeps the rest of its layout for the modem top"
