# Each revision (base, eco_a, eco_b) adds its sources, files and own items in signoff/$variant.toml:
#   signoff run signoff/tree_aggregator.toml -D variant=eco_a
include = ["signoff/tree_aggregator.limits.toml", "signoff/feed_points.toml", "signoff/$variant.toml"]
name = "tree_aggregator-$variant"
patience = 3

[vars]
variant = "base"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tree_aggregator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tree_aggregator_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches eight chains after placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own domain's reset synchronizer"

# Scan ports in functional mode
# The chip's test controller holds the chains in functional mode, and the functional SDC keeps each chain
# port on the budget of its clock's streams (0.45 ns on clk, 4.5 ns for chain 7 on pclk), so that no path
# to or from a chain is left unconstrained.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[crossing]]
scheme = "synchroniser"
from = ["u_table_crossing.request", "u_table_crossing.acknowledge", "u_status_crossing.tree_flag", "u_aggregation_core.u_sequencer.core_busy"]
reason = "the commit handshake's request and acknowledge, the tree statistics' toggle flag and the core's busy level, each a single register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.held_table"]
to = ["u_table_crossing.pending_table"]
reason = "the held table stays still from the commit write until the acknowledge returns, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.tree_status"]
to = ["u_status_crossing.tree_cycles_register"]
reason = "the tree statistics are held in the core domain from the tree's finish, and the APB domain captures them only on a change of the synchronized toggle flag"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and the byte offset of an APB address is ignored, as the interface states"
