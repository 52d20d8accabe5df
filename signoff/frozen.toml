# the release 1.3 layout, which the spares stage writes before its change
# The spare flops are new cells with a clock pin, which the clock tree check
# counts as sinks, but their clock pins are tied low and join no clock net.
[frozen]
start = "build/fde/spares/start.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]
except = ["spare_*_dff_*"]
reason = "release 1.4 places spare clusters on fill of the release 1.3 final database and keeps the rest of its layout for the modem top; the spare flops are excepted from the clock tree because their clock pins are tied low and join no clock net"
