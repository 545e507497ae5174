# ==============================================================================
# rlc_slice.common.toml  sign-off settings of every slice layout
# ==============================================================================

# The modes are each speed grade's, in its own configuration.

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Both views are typical only. The Liberty copies lack the placeholder
# internal power, since the specification's macro powers are added instead.
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "build/macros/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "build/macros/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Stream ports keep their functional budgets in scan shift too.
[[timing.port]]
name      = "lnk_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "pix_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan ports on clk take 40% of the period, which holds in both modes.
[[timing.port]]
name       = "scan_in*"
input_pct  = [0.0, 40.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 40.0]

[[timing.port]]
name      = "scan_en"
input_pct = [0.0, 40.0]

# The ring-domain chain has the ring's budget.
[[timing.port]]
name      = "scan_ring_in"
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "scan_ring_out"
output_ns = [0.0, 4.0]

# Every port is driven by a chip-level BUFx4 and sees 4 fF.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Activity of the full-load window that the workload run prints. The sources
# under the bump pads are generated into signoff/rlc_slice.power.toml.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage  = "layout"
reason = "the chains are stitched after global placement, and the RTL ties the scan outputs low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The reset entries hold in both modes. The shift mode no longer holds
# scan_en at 1, so the reset input of each synchronizer stage is a path of
# scan shift as well.
[[crossing]]
scheme = "reset"
modes  = ["func", "shift"]
from   = ["rst_n"]
to     = ["u_rst_sync.first_stage"]
reason = "asynchronous core reset into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func", "shift"]
from   = ["ring_rst_n"]
to     = ["u_ring_rst_sync.first_stage"]
reason = "asynchronous ring reset into its own two-flop synchronizer"

# Handshake requests and acknowledges, one bit each
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.cfg_request", "u_ring.status_request"]
to     = ["u_control.u_cfg_request_sync.first_stage", "u_control.u_status_request_sync.first_stage"]
reason = "ring requests for a controls update and a status snapshot"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.cfg_acknowledge", "u_control.status_acknowledge"]
to     = ["u_ring.u_cfg_acknowledge_sync.first_stage", "u_ring.u_status_acknowledge_sync.first_stage"]
reason = "core acknowledges of both handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.core_in_reset"]
to     = ["u_ring.u_core_reset_sync.first_stage"]
reason = "core reset state, which makes the ring ignore a stale acknowledge"

# Held data, taken only while a synchronized request or acknowledge says that
# the other side keeps it steady. make check-held checks in simulation that
# neither side changes it under the handshake.
[[crossing]]
scheme = "qualified"
from   = ["u_ring.cfg_enables", "u_ring.cfg_row_words", "u_ring.cfg_counter_clear", "u_ring.cfg_dict_off"]
to     = ["u_control.enables", "u_control.row_words", "u_control.counter_clear_held", "u_control.dict_off"]
reason = "held by the ring while the controls request is high, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.status_snapshot"]
to     = ["u_ring.status"]
reason = "written only on a status request and held until the ring has taken it on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Testbench of the dictionary-off control
# ------------------------------------------------------------------------------

[[extra_bench]]
top      = "rlc_dictoff_tb"
files    = ["models/fakeregfile_64x64.sv", "models/fakeram_256x128.sv", "tests/dictoff/rlc_dictoff_tb.sv"]
plusargs = ["+test=workload", "+test=heavy", "+test=clear", "+test=switch", "+test=readback",
            "+test=reset_ring", "+test=reset_core", "+test=throughput", "+test=idle_set",
            "+test=backpressure"]

[[extra_bench]]
top      = "rlc_flat_tb"
files    = ["models/fakeregfile_64x64.sv", "models/fakeram_256x128.sv", "tests/flat/rlc_flat_tb.sv"]
plusargs = ["+case=flat_edges", "+case=flat_alternating +stall +backpressure", "+case=flat_after_flat +stall",
            "+case=flat_endings +backpressure", "+case=flat_short_rows"]

# Input stop rule at every cycle offset
[[extra_bench]]
top      = "rlc_stop_tb"
files    = ["models/fakeregfile_64x64.sv", "models/fakeram_256x128.sv", "tests/stop/rlc_stop_tb.sv"]
plusargs = ["+case=no_bubble", "+case=rows_32", "+case=rows_16", "+case=framing", "+case=drop"]

# Stop while the decoder drops the rest of a row too long, in a copy of the
# locked stop testbench that adds the case
[[extra_bench]]
top      = "rlc_stop_drop_tb"
files    = ["models/fakeregfile_64x64.sv", "models/fakeram_256x128.sv", "tests/stop/rlc_stop_drop_tb.sv"]
plusargs = ["+case=too_long"]

# Decoder row start, latency, stop and drop rules
[[extra_bench]]
top      = "rlc_decrules_tb"
files    = ["models/fakeregfile_64x64.sv", "models/fakeram_256x128.sv", "tests/decrules/rlc_decrules_tb.sv"]
plusargs = ["+case=stop", "+case=copy_rows", "+case=late_literal", "+case=uneven", "+case=stray_start",
            "+case=blank_row", "+case=cut_row", "+case=random"]

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The status snapshot written while the acknowledge is high shows at no port,
# so only the held-data testbench catches it
[[fault]]
name    = "status_snapshot_unheld"
build   = "patch -p0 -s < tests/held/bad/status_take_unqualified.patch"
command = "make check-held"
says    = "held-data testbench failed"
