# ===========================================================================
# fdc_sq.toml : sign-off configuration of the square derivative
# ===========================================================================

include  = "signoff/fdc_sq.limits.toml"
name     = "fdc-sq"
design   = "designs/fdc_fast.json"
patience = 3

# Build folder of the derivative's own layout, which a trial layout can
# replace (-D build=...)
[vars]
build = "build/fdc_sq"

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
# One SDC serves both modes; SIGNOFF_MODE selects the case analysis.
[[mode]]
name = "func"
sdc  = ["flow/constraints/fdc.sdc"]
vars = { CORE_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/fdc.sdc"]
vars = { CORE_PERIOD = "10.0" }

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
# Extra run at the grade's rate
# ===========================================================================
# The locked workload streams at 1.92 Msps, which is 6,656 core cycles a
# block at 10.0 ns. The same blocks at 2.5 Msps, 12.8 front-end cycles a
# word, give 5,120 core cycles a block. reset_both_fast is the twin of
# reset_both_late (reset_both as first written) at 2.5 Msps, run with run
# 10's plusargs: its core reset follows the fourth block's last sample
# word by 3,206 core cycles at 10.0 ns, as the late case's does by 3,205
# at 13.0 ns, and cuts that block. back_to_back starts its sixth block in
# the schedule's first idle cycle, which holds with +seed=9's clk_fe
# phase; a schedule one cycle longer, as with the loader's step not
# restarted by load_start, drops it.
[[extra_bench]]
top      = "fdc_tb"
files    = ["tb/fdc_tb.sv"]
plusargs = ["+test=workload +case=workload_fast +seed=1",
            "+test=reset_both +case=reset_both_fast +reset_ns=125 +reset_delay=5 +seed=10",
            "+test=workload +case=back_to_back +seed=9"]

# ===========================================================================
# Power
# ===========================================================================
# The supplies are fed over the block pins, which the power grid script
# places only at the west and east ends of the met5 straps, where the
# chip's grid joins the block. No other feed point is given. The
# activity is that of the 2.5 Msps workload.
[power]
workload = "+test=workload +case=workload_fast +seed=1"

# ===========================================================================
# Footprint
# ===========================================================================
# Ports, pins, pin order and outline are held to the derivative's routed
# layout at its floorplan freeze, whose die, rows and pins make the
# committed start.
[frozen]
start = "signoff/footprint/fdc_sq.def"

# ===========================================================================
# Targets of the derivative, those of release 3.0
# ===========================================================================
# Cell area at most release 2.0's 475,860 um2 plus 10%, spares included.
[[goal]]
figure = "cell_area_um2"
max    = 523400

[[goal]]
figure = "power_mw"

# Logic and clock at the 2.5 Msps workload, typical corner: the 13.0 ns
# bound of 26.4 mW with the clock and the block rate both raised by 1.3,
# the same energy per block.
[[goal]]
figure = "logic_clock_power_mw"
value  = "power_mw - macro_power_mw"
max    = 34.3
