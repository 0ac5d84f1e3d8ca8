include = "signoff/stowe_scr.limits.toml"
name = "stowe_scr_revision"
design = "build/eco/revision/design.json"

# Allow the gate-level and proof steps of a 45,000-cell block more time
patience = 3

[vars]
workload = "workload"

[files]
synth = "build/eco/revision/flow/1_synth.v"
odb = "build/eco/revision/flow/7_final.odb"
gds = "build/eco/revision/flow/final.gds"

# Metal-only change on release 1.3's final database
# The start is the base that make rebuilds from this checkout, and the ECO
# stage compares it with the committed fingerprint of release 1.3's final
# database (eco/revision/base_1.3.fingerprint) before it changes anything.
[frozen]
start = "build/flow/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
# The detailed router reworks wires on Metal1 to Metal5 around the change and
# around markers of its own in the signed-off wiring, so only the top layers
# keep their masks.
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 is a metal-only change: the wafers carry release 1.3's base layers, so every cell keeps its master and place, fill included; ports, pins, pin order, outline and the clock tree stay release 1.3's, and the layers that the change leaves alone keep release 1.3's masks"

# Size of the change, at most twice the plan's estimate of rerouted nets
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
max = 500

# Modes
[[mode]]
name = "func"
sdc = ["constraints/stowe_scr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stowe_scr_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan ports in func mode
# Each scan_out is driven by a functional register, so the scan ports are
# timed in func mode like the south-edge functional ports of their clock.
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is taken into its own clock domain by the two stages of scr_reset_sync, which assert and release the domain's reset on a clock edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "with scan_mode high scr_reset_sync passes the raw pin to its domain, so that shifted data cannot reset the registers, and the pins are held inactive while the chains shift"

# Ring and core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_reg", "u_config.ack_reg", "u_config.core_ready_reg"]
reason = "req is taken into the core domain, and ack and core_ready into the ring domain, each by its own scr_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command[*]_reg", "u_ring.addr_high[*]_reg", "u_ring.addr_low[*]_reg", "u_ring.data_high[*]_reg", "u_ring.data_low[*]_reg"]
reason = "the ring node holds req_write, req_addr and req_wdata while req is high, and the core reads them only in states entered after the synchronized req; a ring reset drops req, but it lasts at least 5 core_clk edges, so the node rewrites the fields only after the core has used them"

[[crossing]]
scheme = "qualified"
from = ["u_config.ack_code[*]_reg", "u_config.ack_rdata[*]_reg"]
reason = "the core holds ack_code and ack_rdata while ack is high, and the ring node loads them only once the synchronized ack is seen in its REQUEST state, at most 3 ring_clk periods after ack rises; a core reset drops ack, but it lasts at least 4 ring_clk edges, so the core reloads the fields only after the node has loaded them"

# Power over the bench's steady window, one run at a time
[power]
workload = "test=$workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
