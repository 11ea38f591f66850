# ----------------------------------------------------------------------------
# iprx_100.toml    IPRX sign-off configuration, 100 MHz speed grade
# ----------------------------------------------------------------------------

include  = "signoff/iprx_100.limits.toml"
name     = "iprx-100"
design   = "grade/design_iprx_100.json"
patience = 4

# ============================================================================
# Function: modes, macros, crossings, inserted logic and benches
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/iprx_100/constraints/iprx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/iprx_100/constraints/iprx_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["build/iprx_100/constraints/iprx_capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The bench and the design check need the entry to elaborate the SRAM
# banks. The run-time LEF gives each pin the antenna
# areas measured on the macro's GDS (flow/sram_antenna.py), which the kit's
# LEF lacks, so that antenna repair sees the macro's gates and metal
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/iprx_100/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The line data cross inside the SRAMs, from the rxclk write port to the
# lclk read port, and are qualified by the line index. No path of the core
# joins the two ports, so they need no entry.

[[crossing]]
scheme = "synchroniser"
from   = ["u_writer.*"]
to     = ["u_fill.u_index_sync.stage1*"]
reason = "The 8-bit Gray line index crosses into two lclk flops per bit, and the reader accepts a value only when two successive samples agree. Synthesis shares the top Gray bit with the binary line count."

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge_*"]
to     = ["u_bridge_*.u_*_sync.stage1*"]
reason = "The configuration and status bridges pass their link bring-up, toggle request and acknowledge each through a two-flop synchroniser of the receiving end."

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_*.held*_reg"]
reason = "Each bridge holds its data stable until acknowledged, and the receiving end captures it through a clock gate enabled from the synchronised request."

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "Each OCC takes scan_en through a two-flop synchroniser on its raw fast clock, with the capture gate closed whenever scan_en changes. Every mode holds scan_en by case analysis."

[[crossing]]
scheme = "reset"
from   = ["rxclk_rst_n"]
to     = ["u_fill.write_caught*"]
stages = 3
modes  = ["func"]
reason = "The write-side reset flag. The pin clears a catch flop clocked by lclk with its input tied high, and two further lclk flops follow it."

[[crossing]]
scheme = "reset"
from   = ["rxclk_rst_n", "lclk_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "Each domain's reset pin asserts asynchronously and is released through a two-flop reset synchroniser on the domain's clock."

[[crossing]]
scheme = "other"
from   = ["rxclk_rst_n", "lclk_rst_n", "cfg_rst_n"]
modes  = ["shift", "capture"]
reason = "Test mode bypasses the reset synchronisers, so each pin clears its domain's flops directly. The tester changes a reset pin only while the capture clocks are stopped."

[[crossing]]
scheme = "static"
from   = ["fe_data", "fe_edge", "fe_err"]
modes  = ["capture"]
reason = "In capture the OCC pulses clock the front-end input registers. The tester sets these pins before scan_en falls and holds them until the chains shift again."

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The flow swaps in scan flops and stitches the chains after synthesis. Functional operation holds scan_en and test_mode low."

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# One-sided resets at random times with the RTL's synchronisers, on the
# patched bench of release 1.1
[[extra_bench]]
top      = "iprx_tb"
files    = ["build/iprx_100/src/tb/iprx_tb.sv"]
plusargs = ["+test=restarts +rounds=12 +verilator+error+limit+1000"]

# ============================================================================
# Layout: a new implementation from synthesis at 10.000 ns
# ============================================================================

[files]
synth = "build/iprx_100/1_synth.v"
odb   = "build/iprx_100/7_final.odb"
gds   = "build/iprx_100/7_final.gds"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester may run the fast clocks while the chains shift. They then clock
# only the OCC registers, at their functional periods. The rxclk figure must
# equal the grade's own setting, which the SDC generation checks.
[[timing.clock]]
name           = "rxclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "lclk"
modes          = ["shift"]
period_ns      = 15.151
uncertainty_ns = [0.05, 0.4]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The tester forces inputs 20 ns after a scan_clk rise and strobes outputs
# 5 ns before the next, each within 2 ns
[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [18.0, 22.0]
output_ns = [3.0, 7.0]

# Each partner drives through a mid-size buffer and loads an output with one
# repeater input
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_store*u_macro/addr0", "u_store*u_macro/addr1", "u_store*u_macro/wmask0"]
reason = "The SRAM Liberty limits these pins to 0.04 ns, where its tables end, and no driver meets that. The SDC's design limit of 0.75 ns holds them instead."
