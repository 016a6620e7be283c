# ===========================================================================
# fdc.toml : sign-off configuration of the FDC block, base revision
# ===========================================================================

include = "signoff/fdc.limits.toml"
design  = "design.json"
patience = 3

# ===========================================================================
# Built files
# ===========================================================================
[files]
synth = "build/fdc/synth/fdc.v"
def   = "build/fdc/place/fdc.def"

# ===========================================================================
# Modes
# ===========================================================================
# One SDC serves both modes; SIGNOFF_MODE selects the case analysis.
[[mode]]
name = "func"
sdc  = ["flow/constraints/fdc.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/fdc.sdc"]

# ===========================================================================
# Macros
# ===========================================================================
# Run-time copy of the SRAM LEF with a gate area on each input, made by the
# layout setup, so that the antenna check sees the macro's inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/fdc/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ===========================================================================
# Timing
# ===========================================================================
[[timing.macro_pin]]
name   = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM's typical view limits these inputs to a 0.04 ns slew, which no cell meets at the slow corner; they are held to the SDC's max transition"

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
