# ============================================================================
# dfc_core.toml
# Sign-off configuration of the top level
# ============================================================================

include  = ["signoff/dfc_core.limits.toml", "signoff/dfc_core.bumps.toml"]
design   = "design.json"

# The top's netlist holds sixteen tile netlists in simulation and about
# 70,000 cells of its own in layout, so every tool gets three times the time.
patience = 3

# The final database by default; an earlier stage serves checks of the
# netlist while the top is built (-D stage=3_place).
[vars]
stage = "6_final"

[files]
synth = "build/dfc_core/results/1_synth.v"
odb   = "build/dfc_core/results/$stage.odb"
gds   = "build/dfc_core/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dfc_core/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfc_core/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# Scan ports in the functional mode take the fabric links' budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Every port in the shift mode: half of the 10 ns shift period outside.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads as the specification states them.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dfc_tile"
lef  = "build/dfc_tile/views/dfc_tile.lef"
gds  = "build/dfc_tile/results/6_final.gds"
lib  = { slow = "build/dfc_tile/views/dfc_tile_SS.lib", typical = "build/dfc_tile/views/dfc_tile_TT.lib", fast = "build/dfc_tile/views/dfc_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Synthesis removes the write data bits that no register reads.
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the only writable fields are CTRL bits 2 to 0 and ERROR bits 4 to 0; bits 31 to 5 of both, and every bit of the read-only registers, ignore written data (Polegate-DFC Registers, sections 1, 2.1 and 2.3)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan; the functional modes hold scan_en and test_mode at 0"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each raw reset enters only its clock's reset synchronizer, and logic sees it through two more plain flops"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode passes the raw reset around the synchronizer so that scan controls it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.acknowledge", "u_apb.core_in_reset"]
modes  = ["func"]
reason = "APB handshake: request, acknowledge and the core's reset state are levels, each through a two-flop dfc_sync into the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata"]
modes  = ["func"]
reason = "request fields are held from the request's rise until its acknowledge falls, and clk reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.response_error", "u_apb.response_rdata"]
modes  = ["func"]
reason = "the response is held while the acknowledge is high, and pclk loads apb_prdata and apb_pslverr only behind the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "scan_broken_chain"
build   = "make build/gate/dfc_core_final.v && tclsh tests/faults/scan_broken_chain.tcl build/gate/dfc_core_final.v build/gate/dfc_core_final.v"
command = "make scan-flush-core"
says    = "SCAN FLUSH FAIL"
needs   = ["build/dfc_core/results/6_final.odb", "build/dfc_tile/views/dfc_tile.v"]

[[fault]]
name    = "unreset_flop"
build   = "make build/gate/dfc_core_final.v && tclsh tests/faults/unreset_flop.tcl build/gate/dfc_core_final.v build/gate/dfc_core_final.v upd_out_valid"
command = "make reset-four-state-core"
says    = "RESET FOUR-STATE FAIL"
needs   = ["build/dfc_core/results/6_final.odb", "build/dfc_tile/views/dfc_tile.v"]
