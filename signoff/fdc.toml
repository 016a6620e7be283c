# ===========================================================================
# fdc.toml : sign-off configuration of the FDC block, base revision
# ===========================================================================

include = "signoff/fdc.limits.toml"
design  = "design.json"
patience = 3

# Build folder, which a trial layout can replace (-D build=...)
[vars]
build = "build/fdc"

# ===========================================================================
# Built files
# ===========================================================================
# The router's database format is its own, so the layout is given as the
# routed DEF, which every check reads, and the GDS streamed from it.
[files]
synth = "$build/synth/fdc.v"
def   = "$build/route/fdc.def"
gds   = "$build/gds/fdc.gds"

# ===========================================================================
# Modes
# ===========================================================================
# One SDC serves both modes; SIGNOFF_MODE selects the case analysis. The
# layout's own period (10.0 ns) is in make's environment, so the base
# clock is named here.
[[mode]]
name = "func"
sdc  = ["flow/constraints/fdc.sdc"]
vars = { CORE_PERIOD = "13.0" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/fdc.sdc"]
vars = { CORE_PERIOD = "13.0" }

# ===========================================================================
# Macros
# ===========================================================================
# Run-time copies of the SRAM views, made by the layout setup. The LEF
# gives each input a gate area, so that the antenna check sees the
# macro's inputs. The Liberty holds every data, address, mask and select
# input to a 0.75 ns slew in place of the 0.04 ns at which its tables
# end, which no cell meets at the slow corner. The simulation model is the project's own, which fails a run where port 1
# reads the word that port 0 writes at the same edge.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib   = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
model = "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"

# ===========================================================================
# Timing
# ===========================================================================
# scan_en = 0 blocks the scan inputs in the functional mode. This budget,
# the same share as in the shift mode, gives them the input delay that
# every input must have.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_pct = [0, 40]

# ===========================================================================
# Scan
# ===========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after placement; the RTL ties scan_out low"

# ===========================================================================
# Clock-domain crossings
# ===========================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_fe_fifo.wr_gray*"]
stages = 4
reason = "Gray write pointer of the input FIFO into clk_core, four stages so that the front-end clear is seen first"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fe_fifo.rd_gray*"]
reason = "Gray read pointer of the input FIFO into clk_fe"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fe_fifo.overflow_fe*"]
reason = "sticky overflow flag of the FIFO write side, a level, into clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_fe_fifo.entry*"]
reason = "FIFO words, read in clk_core through the read pointer only after the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_fe_n"]
to     = ["u_fe_fifo.u_fe_rst_sync.*"]
modes  = ["func"]
reason = "level of the front-end reset, synchronized into clk_core where it acts as a synchronous clear of the FIFO read side"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fe_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through an fdc_rst_sync in each clock that it clears"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_fe_n"]
modes  = ["shift"]
reason = "scan_mode passes the reset ports around the reset synchronizers, so that the tester holds every reset pin; the ports are static during shift"

# ===========================================================================
# Power
# ===========================================================================
# The supplies are fed over the block pins, which the power grid script
# places only at the west and east ends of the met5 straps, where the
# chip's grid joins the block. No other feed point is given.
[power]
workload = "+test=workload +seed=1"

# ===========================================================================
# Release 3.0 targets
# ===========================================================================
# The layout closes at 10.0 ns and is signed off here at 13.0 ns. Cell
# area at most release 2.0's 475,860 um2 plus 10%, spares included.
[[goal]]
figure = "cell_area_um2"
max    = 523400

[[goal]]
figure = "power_mw"

# Logic and clock at the workload, typical corner: release 2.0's bound,
# which the faster layout must keep at the base clock.
[[goal]]
figure = "logic_clock_power_mw"
value  = "power_mw - macro_power_mw"
max    = 26.4
