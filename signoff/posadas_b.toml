# ==============================================================================
# posadas_b.toml             Revision B sign-off configuration
# ==============================================================================

include = "signoff/posadas_b.limits.toml"
design  = "designs/posadas.json"

[vars]
sram_antenna_lef_dir = "build/posadas_b/views"   # run-time SRAM LEFs with antenna areas

[files]
synth = "build/posadas_b/synth.v"
def   = "build/posadas_b/final.def"
gds   = "build/posadas_b/final.gds"

# ------------------------------------------------------------------------------
# Frozen revision A
# ------------------------------------------------------------------------------

[frozen]
start  = "build/posadas_a/final.def"
keep   = ["logic", "pins"]
reason = "revision B re-closes the revision A netlist by resizing, buffering and hold repair only, with every pin at its revision A place"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/posadas_func.sdc"]
vars = { SDC_SCAN_FREE = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/posadas_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$sram_antenna_lef_dir/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$sram_antenna_lef_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns, beyond the range of every driver in the library, so they are held to the 1.5 ns limit of the constraints"

# ------------------------------------------------------------------------------
# Port budgets outside the specification
# ------------------------------------------------------------------------------

# Clock, reset and test inputs take the bus ports' driver
[[timing.port]]
name   = "clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "pclk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "presetn"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "scan_mode"
driver = "sky130_fd_sc_hd__buf_4"

# Scan ports in every mode, against the clock of their own chain
[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 3.7]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 4.2]
load_ff   = 20

# Bus ports keep their functional budgets in shift mode
[[timing.port]]
name      = "hit_*"
modes     = ["shift"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 4.2]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "event_*"
modes     = ["shift"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 4.2]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "hist_*"
modes     = ["shift"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 4.2]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "t0"
modes     = ["shift"]
input_ns  = [0.0, 5.1]
driver    = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after the first global placement and reach the scan ports only then"

# ------------------------------------------------------------------------------
# Power feed
# ------------------------------------------------------------------------------

# The chip grid continues from both ends of every met5 strap, so each strap is
# fed 0.8 um inside the west and east die edges.
[power]
sources.VDD = [
    ["met5",    0.80,    32.64], ["met5", 3347.38,    32.64],
    ["met5",    0.80,    59.84], ["met5", 3347.38,    59.84],
    ["met5",    0.80,    87.04], ["met5", 3347.38,    87.04],
    ["met5",    0.80,   114.24], ["met5", 3347.38,   114.24],
    ["met5",    0.80,   141.44], ["met5", 3347.38,   141.44],
    ["met5",    0.80,   168.64], ["met5", 3347.38,   168.64],
    ["met5",    0.80,   195.84], ["met5", 3347.38,   195.84],
    ["met5",    0.80,   223.04], ["met5", 3347.38,   223.04],
    ["met5",    0.80,   250.24], ["met5", 3347.38,   250.24],
    ["met5",    0.80,   277.44], ["met5", 3347.38,   277.44],
    ["met5",    0.80,   304.64], ["met5", 3347.38,   304.64],
    ["met5",    0.80,   331.84], ["met5", 3347.38,   331.84],
    ["met5",    0.80,   359.04], ["met5", 3347.38,   359.04],
    ["met5",    0.80,   386.24], ["met5", 3347.38,   386.24],
    ["met5",    0.80,   413.44], ["met5", 3347.38,   413.44],
    ["met5",    0.80,   440.64], ["met5", 3347.38,   440.64],
    ["met5",    0.80,   467.84], ["met5", 3347.38,   467.84],
    ["met5",    0.80,   495.04], ["met5", 3347.38,   495.04],
    ["met5",    0.80,   522.24], ["met5", 3347.38,   522.24],
    ["met5",    0.80,   549.44], ["met5", 3347.38,   549.44],
    ["met5",    0.80,   576.64], ["met5", 3347.38,   576.64],
    ["met5",    0.80,   603.84], ["met5", 3347.38,   603.84],
    ["met5",    0.80,   631.04], ["met5", 3347.38,   631.04],
    ["met5",    0.80,   658.24], ["met5", 3347.38,   658.24],
    ["met5",    0.80,   685.44], ["met5", 3347.38,   685.44],
    ["met5",    0.80,   712.64], ["met5", 3347.38,   712.64],
    ["met5",    0.80,   739.84], ["met5", 3347.38,   739.84],
    ["met5",    0.80,   767.04], ["met5", 3347.38,   767.04],
    ["met5",    0.80,   794.24], ["met5", 3347.38,   794.24],
    ["met5",    0.80,   821.44], ["met5", 3347.38,   821.44],
    ["met5",    0.80,   848.64], ["met5", 3347.38,   848.64],
    ["met5",    0.80,   875.84], ["met5", 3347.38,   875.84],
    ["met5",    0.80,   903.04], ["met5", 3347.38,   903.04],
    ["met5",    0.80,   930.24], ["met5", 3347.38,   930.24],
    ["met5",    0.80,   957.44], ["met5", 3347.38,   957.44],
    ["met5",    0.80,   984.64], ["met5", 3347.38,   984.64],
    ["met5",    0.80,  1011.84], ["met5", 3347.38,  1011.84],
    ["met5",    0.80,  1039.04], ["met5", 3347.38,  1039.04],
    ["met5",    0.80,  1066.24], ["met5", 3347.38,  1066.24],
    ["met5",    0.80,  1093.44], ["met5", 3347.38,  1093.44],
    ["met5",    0.80,  1120.64], ["met5", 3347.38,  1120.64],
    ["met5",    0.80,  1147.84], ["met5", 3347.38,  1147.84],
    ["met5",    0.80,  1175.04], ["met5", 3347.38,  1175.04],
    ["met5",    0.80,  1202.24], ["met5", 3347.38,  1202.24],
    ["met5",    0.80,  1229.44], ["met5", 3347.38,  1229.44],
    ["met5",    0.80,  1256.64], ["met5", 3347.38,  1256.64],
    ["met5",    0.80,  1283.84], ["met5", 3347.38,  1283.84],
    ["met5",    0.80,  1311.04], ["met5", 3347.38,  1311.04],
    ["met5",    0.80,  1338.24], ["met5", 3347.38,  1338.24],
    ["met5",    0.80,  1365.44], ["met5", 3347.38,  1365.44],
    ["met5",    0.80,  1392.64], ["met5", 3347.38,  1392.64],
    ["met5",    0.80,  1419.84], ["met5", 3347.38,  1419.84],
    ["met5",    0.80,  1447.04], ["met5", 3347.38,  1447.04],
    ["met5",    0.80,  1474.24], ["met5", 3347.38,  1474.24],
    ["met5",    0.80,  1501.44], ["met5", 3347.38,  1501.44],
    ["met5",    0.80,  1528.64], ["met5", 3347.38,  1528.64],
    ["met5",    0.80,  1555.84], ["met5", 3347.38,  1555.84],
    ["met5",    0.80,  1583.04], ["met5", 3347.38,  1583.04]
]

sources.VSS = [
    ["met5",    0.80,    19.04], ["met5", 3347.38,    19.04],
    ["met5",    0.80,    46.24], ["met5", 3347.38,    46.24],
    ["met5",    0.80,    73.44], ["met5", 3347.38,    73.44],
    ["met5",    0.80,   100.64], ["met5", 3347.38,   100.64],
    ["met5",    0.80,   127.84], ["met5", 3347.38,   127.84],
    ["met5",    0.80,   155.04], ["met5", 3347.38,   155.04],
    ["met5",    0.80,   182.24], ["met5", 3347.38,   182.24],
    ["met5",    0.80,   209.44], ["met5", 3347.38,   209.44],
    ["met5",    0.80,   236.64], ["met5", 3347.38,   236.64],
    ["met5",    0.80,   263.84], ["met5", 3347.38,   263.84],
    ["met5",    0.80,   291.04], ["met5", 3347.38,   291.04],
    ["met5",    0.80,   318.24], ["met5", 3347.38,   318.24],
    ["met5",    0.80,   345.44], ["met5", 3347.38,   345.44],
    ["met5",    0.80,   372.64], ["met5", 3347.38,   372.64],
    ["met5",    0.80,   399.84], ["met5", 3347.38,   399.84],
    ["met5",    0.80,   427.04], ["met5", 3347.38,   427.04],
    ["met5",    0.80,   454.24], ["met5", 3347.38,   454.24],
    ["met5",    0.80,   481.44], ["met5", 3347.38,   481.44],
    ["met5",    0.80,   508.64], ["met5", 3347.38,   508.64],
    ["met5",    0.80,   535.84], ["met5", 3347.38,   535.84],
    ["met5",    0.80,   563.04], ["met5", 3347.38,   563.04],
    ["met5",    0.80,   590.24], ["met5", 3347.38,   590.24],
    ["met5",    0.80,   617.44], ["met5", 3347.38,   617.44],
    ["met5",    0.80,   644.64], ["met5", 3347.38,   644.64],
    ["met5",    0.80,   671.84], ["met5", 3347.38,   671.84],
    ["met5",    0.80,   699.04], ["met5", 3347.38,   699.04],
    ["met5",    0.80,   726.24], ["met5", 3347.38,   726.24],
    ["met5",    0.80,   753.44], ["met5", 3347.38,   753.44],
    ["met5",    0.80,   780.64], ["met5", 3347.38,   780.64],
    ["met5",    0.80,   807.84], ["met5", 3347.38,   807.84],
    ["met5",    0.80,   835.04], ["met5", 3347.38,   835.04],
    ["met5",    0.80,   862.24], ["met5", 3347.38,   862.24],
    ["met5",    0.80,   889.44], ["met5", 3347.38,   889.44],
    ["met5",    0.80,   916.64], ["met5", 3347.38,   916.64],
    ["met5",    0.80,   943.84], ["met5", 3347.38,   943.84],
    ["met5",    0.80,   971.04], ["met5", 3347.38,   971.04],
    ["met5",    0.80,   998.24], ["met5", 3347.38,   998.24],
    ["met5",    0.80,  1025.44], ["met5", 3347.38,  1025.44],
    ["met5",    0.80,  1052.64], ["met5", 3347.38,  1052.64],
    ["met5",    0.80,  1079.84], ["met5", 3347.38,  1079.84],
    ["met5",    0.80,  1107.04], ["met5", 3347.38,  1107.04],
    ["met5",    0.80,  1134.24], ["met5", 3347.38,  1134.24],
    ["met5",    0.80,  1161.44], ["met5", 3347.38,  1161.44],
    ["met5",    0.80,  1188.64], ["met5", 3347.38,  1188.64],
    ["met5",    0.80,  1215.84], ["met5", 3347.38,  1215.84],
    ["met5",    0.80,  1243.04], ["met5", 3347.38,  1243.04],
    ["met5",    0.80,  1270.24], ["met5", 3347.38,  1270.24],
    ["met5",    0.80,  1297.44], ["met5", 3347.38,  1297.44],
    ["met5",    0.80,  1324.64], ["met5", 3347.38,  1324.64],
    ["met5",    0.80,  1351.84], ["met5", 3347.38,  1351.84],
    ["met5",    0.80,  1379.04], ["met5", 3347.38,  1379.04],
    ["met5",    0.80,  1406.24], ["met5", 3347.38,  1406.24],
    ["met5",    0.80,  1433.44], ["met5", 3347.38,  1433.44],
    ["met5",    0.80,  1460.64], ["met5", 3347.38,  1460.64],
    ["met5",    0.80,  1487.84], ["met5", 3347.38,  1487.84],
    ["met5",    0.80,  1515.04], ["met5", 3347.38,  1515.04],
    ["met5",    0.80,  1542.24], ["met5", 3347.38,  1542.24],
    ["met5",    0.80,  1569.44], ["met5", 3347.38,  1569.44],
    ["met5",    0.80,  1596.64], ["met5", 3347.38,  1596.64]
]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode bypasses both reset synchronizers so that the tester drives every reset directly"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request"]
reason = "APB request level into clk, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.acknowledge"]
reason = "APB acknowledge level back into pclk, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage"]
reason = "the core reset state is synchronized into pclk so that an access during a core reset completes with an error"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb_bridge.held_write", "u_apb_bridge.held_addr", "u_apb_bridge.held_wdata"]
gated_by = ["u_apb_bridge.u_request_sync.stage"]
reason   = "access held in pclk registers while the request is high and taken on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb_bridge.held_rdata", "u_apb_bridge.held_error"]
gated_by = ["u_apb_bridge.u_acknowledge_sync.stage"]
reason   = "answer held in clk registers while the acknowledge is high and taken on the synchronized acknowledge"
