include = "signoff/rosario_ami.limits.toml"
design = "design.json"
# a flat 75,000-cell layout with 23 macros: every tool gets three times its default time
patience = 3

[files]
synth = "build/flow/synth/rosario_ami.v"
odb = "build/flow/7_final.odb"
gds = "build/flow/rosario_ami.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's register-file models have the wrong ports, so all four macros are simulated by the models beside the RTL.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["rtl/macros/fakeram7_256x32.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_net_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through the two flops of reset_sync in each domain that uses them, whose third flop retimes that output in the same clock for logic that keeps state through the reset and for output registers whose bits must take the reset at one edge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_net_n", "presetn"]
modes = ["shift"]
reason = "the reset pins stay asynchronous in shift, and the reset synchronizers that take them, their retiming flops too, are in no scan chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_net_reset_sync.reset_n_reg"]
to = ["u_registers.u_net_reset_sync.first_stage*"]
reason = "the synchronized network reset is read by APB as STATUS[1] through a bit synchronizer"

# fifo pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_network.*.write_gray*_reg", "u_network.*.read_gray*_reg"]
to = ["u_network.*.u_write_pointer_sync.first_stage*", "u_network.*.u_read_pointer_sync.first_stage*"]
reason = "Gray-coded FIFO pointers, one bit changing a step, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_network.*.read_binary[3]_reg"]
to = ["u_network.*.u_read_pointer_sync.first_stage[3]*"]
reason = "the top bit of a Gray read pointer equals the top bit of its binary count, and synthesis merges the two registers, so that bit reaches the synchronizer from the binary register"

[[crossing]]
scheme = "qualified"
from = ["u_network.*.g_entry*.word*_reg"]
reason = "FIFO words are written at the edge that moves the write pointer and are read only after that pointer has passed the two-flop synchronizer of the read clock"

# busy flag
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_table_access.busy_registered_reg"]
to = ["u_network.u_busy_sync.first_stage*", "u_registers.u_core_busy_sync.first_stage*"]
reason = "registered core busy flag, read by the network side and by APB; synthesis merges the equal copy in network_interface (busy_core) into the one of table_access"

# apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request_reg"]
to = ["u_registers.u_table_access.u_request_sync.first_stage*"]
reason = "APB request toggle, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_table_access.acknowledge_reg"]
to = ["u_registers.u_acknowledge_sync.first_stage*"]
reason = "acknowledge toggle of the core half of the APB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_request_hold.*"]
reason = "the request hold, with the values of CREDIT_NODE and HANDLER_INDEX, loads with the request toggle and holds until the acknowledge returns, through presetn too"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_table_access.u_response.*"]
reason = "response data is written before the acknowledge toggle and holds until the next request"

# static configuration
[[crossing]]
scheme = "static"
from = ["u_registers.u_node_id.*", "u_registers.u_credit_init.*"]
reason = "NODE_ID and CREDIT_INIT are written only while the core domain is in reset or idle, as the specification requires of software"

# structure
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB accesses are word aligned and the register map ignores paddr[1:0]"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement, and the chains reach the scan ports then"

[power]
workload = "test=workload"
