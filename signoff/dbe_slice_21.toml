include = "signoff/dbe_slice.limits.toml"
name = "dbe_slice-21"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/dbe_slice.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# FROZEN
# Release 2.1 is a metal change on the routed release 2.0 database, built from release 2.0's own commit. Cells,
# fill, the clock tree, pins and outline stay, and no mask above M5 may change.
[frozen]
start = "build/release20/src/build/flow/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# TARGETS OF THE CHANGE
# No cell is added, removed, moved or resized. The change lists 17 nets (runs/release21.rst): 6 new, 9 that gain
# or lose a pin and the tie nets of the 2 spare groups that it draws on. Any other net that moves fails.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17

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
