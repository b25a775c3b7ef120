# Branch direction predictor, revision A
include = "signoff/predictor.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/predictor/synth.v"
odb = "build/predictor/final.odb"
gds = "build/predictor/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after placement"

# Clock-domain crossings and asynchronous inputs

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through two asynchronous-clear flops in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.settings_request", "u_ring.snapshot_request"]
reason = "four-phase requests from the ring domain, each a flop output, into two core_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.settings_ack", "u_ring.snapshot_ack", "core_running"]
reason = "four-phase acknowledges and the end of the sweep from the core domain, each a flop output, into two ring_clk flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.settings_held", "u_ring.snapshot_held"]
reason = "held data loaded only by its handshake and copied only while the synchronized request or acknowledge says it is stable"

[[crossing]]
scheme = "static"
from = ["scan_enable"]
modes = ["func"]
reason = "held at 0 in functional mode; it only enables scan shifting and opens the clock gates for test"
