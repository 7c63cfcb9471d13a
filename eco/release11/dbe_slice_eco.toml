include = "signoff/dbe_slice.limits.toml"
name = "dbe_slice-eco"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/dbe_slice.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# FROZEN
# The ECO starts from the routed 1.0 layout and keeps its pins, outline, placement and clock tree
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_link.u_access.overflow_seen$_DFF_P_"]
reason = "the STATUS overflow flag is the one new sink of the clock tree, on the leaf of the nearest register behind the memory and readout root gate"

# TARGETS OF THE ECO
# No cell of the 1.0 layout moves or goes. The patched RTL's own synthesis spends 13 cells and 33 nets on the cones
# of the change (the new register's fan-in and the cells between it and the next registers); stitching the register
# into a scan chain adds its scan input and scan enable nets. The derivation is in runs/eco.rst.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 13

[[goal]]
figure = "nets_rerouted"
max = 35

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS
# The specification gives no budget for the scan ports, which the tester sets. A third of the 10 ns shift period is
# taken on each side.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# MACROS
# The kit's models of these macros are stubs or have other ports, so the project's own stand in
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains by the layout flow"

# POWER
# The workload's steady stretch, between the figures that the run prints
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adca_rst_n", "adcb_rst_n", "link_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_adca_rx.write_pointer_gray", "u_adcb_rx.write_pointer_gray", "u_stream_align.read_pointer_gray",
        "u_link.u_reply_fifo.write_gray", "u_link.u_reply_fifo.read_gray",
        "u_link.u_request_fifo.write_gray", "u_link.u_request_fifo.read_gray",
        "u_link.u_spectrum_fifo.write_gray", "u_link.u_spectrum_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_adca_rx.overflow", "u_adcb_rx.overflow", "u_adca_rx.stream_valid", "u_adcb_rx.stream_valid",
        "u_adca_rx.write_cleared", "u_adcb_rx.write_cleared", "u_adca_rx.u_reset_seen.sync_out",
        "u_adcb_rx.u_reset_seen.sync_out", "u_stream_align.read_flush"]
reason = "level flags between the ADC write sides and the core, held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_cfg.request_toggle", "u_link.u_cfg.acknowledge", "u_link.u_core_reset.flag",
        "u_link.u_core_reset.ack", "u_link.u_link_reset.flag", "u_link.u_link_reset.ack"]
reason = "toggle handshake of the configuration update, and the reset handshakes of the link crossings"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_reply_fifo.storage", "u_link.u_request_fifo.storage", "u_link.u_spectrum_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_cfg.settings"]
to = ["u_link.u_cfg.core_settings"]
reason = "held configuration, taken into the core on the synchronized update toggle"
