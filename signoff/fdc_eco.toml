# ===========================================================================
# fdc_eco.toml : sign-off configuration of the FDC block, ECO revision
# ===========================================================================

include  = "signoff/fdc_eco.limits.toml"
name     = "fdc-eco"
design   = "designs/fdc_eco.json"
patience = 3

# Base build and ECO build folders
[vars]
base = "build/fdc"
eco  = "build/fdc_eco"

# ===========================================================================
# Built files
# ===========================================================================
# The ECO changes no logic, so the synthesized netlist is the base
# revision's. The layout is the ECO's routed DEF and the GDS streamed
# from it.
[files]
synth = "$base/synth/fdc.v"
def   = "$eco/eco/fdc.def"
gds   = "$eco/gds/fdc.gds"

# ===========================================================================
# Modes
# ===========================================================================
# One SDC serves both modes. SIGNOFF_MODE selects the case analysis and
# CORE_PERIOD raises the core clock; the shift mode keeps its own period.
[[mode]]
name = "func"
sdc  = ["flow/constraints/fdc.sdc"]
vars = { CORE_PERIOD = "12.5" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/fdc.sdc"]
vars = { CORE_PERIOD = "12.5" }

# ===========================================================================
# Frozen layout
# ===========================================================================
# The ECO rounds met timing at 12.5 ns without a change, so the ECO
# layout is the base's routed DEF, which sign-off refuses as the start of
# itself. The start is the base's routed netlist instead, which covers
# ports, logic, netlist and clock tree. A layout that a round changes is
# compared with the base's routed DEF instead, keeping logic, pins,
# outline, clock_tree and placement, with the cells marked moved in
# eco/touched.txt of the ECO build under except. Sign-off fails a name
# there that matches no change, so resized cells left in place and added
# cells are not listed.
[frozen]
start = "$base/route/fdc.v"
keep  = ["ports", "logic", "netlist", "clock_tree"]

# ===========================================================================
# Macros
# ===========================================================================
# Run-time copies of the SRAM views, made by the layout setup. The LEF
# gives each input a gate area, so that the antenna check sees the
# macro's inputs. The Liberty holds every data, address, mask and select
# input to a 0.75 ns slew in place of the 0.04 ns at which its tables
# end, which no cell meets at the slow corner.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$base/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib   = "$base/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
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
# The ECO revision's cell area is bounded by the ECO check (2% over its
# base) and recorded here. Logic and clock keep the base's 26.4 mW bound,
# so the base leaves room below it for the ECO's cells and the shorter
# period.
[[goal]]
figure = "cell_area_um2"

[[goal]]
figure = "power_mw"

[[goal]]
figure = "logic_clock_power_mw"
value  = "power_mw - macro_power_mw"
max    = 26.4
