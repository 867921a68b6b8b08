# Modes, scan, crossings, netlist structure and macro models of tree_aggregator, shared by the base, its ECO
# revisions and the compact derivative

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
from = ["u_table_crossing.request", "u_table_crossing.acknowledge", "u_status_crossing.tree_request", "u_status_crossing.tree_acknowledge", "u_aggregation_core.u_sequencer.core_busy"]
reason = "the handshakes' requests and acknowledges of the table commit and the tree statistics, and the core's busy level, each a single register into a two-flop synchronizer; the table's request and acknowledge are held at 0 by their own domain's reset synchronizer from the moment its reset pin falls"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.stages[1]", "u_core_reset_sync.stages[1]"]
reason = "each domain's reset synchronizer output also holds the handshake signals that leave its domain at 0 from the moment the reset pin falls (the table request and acknowledge), and reaches the other domain only through those signals' two-flop synchronizers; the APB side's also reaches the clk domain through the tree statistics' two-flop synchronizer of the APB reset, which clears the tree request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.held_table"]
to = ["u_table_crossing.pending_table"]
reason = "the held table stays still from the commit write until the acknowledge returns, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.tree_status"]
to = ["u_status_crossing.tree_cycles_register"]
reason = "the tree statistics are held in the core domain from the tree's finish, and the APB domain captures them only on a rise of the synchronized request"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and the byte offset of an APB address is ignored, as the interface states"

# Macros: the kit's views with our own simulation models, since the shipped models OR their writes and the
# register file's has the wrong ports. Each configuration names the folder of its source copy in macro_models.
[[macro]]
name = "fakeram_256x128"
model = ["$macro_models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["$macro_models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["$macro_models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["$macro_models/fakeram_256x64.v"]
