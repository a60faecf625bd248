# ==============================================================================
# orw_engine_common.toml : macros, scan and crossings of both grades
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

# Run-time views that the flow makes with scripts/make_macro_views.py and lays
# out with. The simulation models are the strict ones of tests/strict, whose
# read data lasts one core clock period, as the macros' own does, so that a
# read from a stopped port fails a run. The Liberty holds the address and mask pins to 0.15 ns in place of
# 0.04 ns, the edge of its tables that no cell meets at the slow corner, so the
# sign-off checks those pins against 0.15 ns. The LEF gives each input pin a
# gate area for antenna repair. The image banks of each build are in a file of
# their own.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
model = ["tests/strict/orw_strict_sram.sv", "tests/strict/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Shift mode bypasses the reset synchronizers, so the resets reach every flop
# straight from the ports.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "reg_rst_n"]
reason = "shift mode bypasses the reset synchronizers, so the tester drives every reset flop from the ports"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "reg_rst_n"]
reason = "each raw reset reaches only the orw_reset_sync of its own domain"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.holding_q"]
reason = "holding set, loaded into the shadow set through u_shadow_gate only once the synchronized request is taken, and stable until the acknowledge returns"

# Every other crossing ends in an orw_sync of u_regs: the start request and its
# acknowledge, and the status bits of the core.
[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["u_regs.u_*_sync.stage1_q"]
reason = "single-bit handshake and status signals, each through a two-flop orw_sync in u_regs"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The grid is fed where the chip grid joins it, at the ends of the met5 straps
# on the west and east edges. The flow puts a VPWR or VGND pin on each of those
# ends, and the drop is taken from them, so no power.sources are listed. The
# 5 mW per SRAM comes from the limits.

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

# Victim order of a demand eviction and the prefetch mark that it clears
# (specification 6.3 and 6.4), in a case that no run of the main testbench
# reaches: the third victim class, which mutant 93 alone tells apart.
[[extra_bench]]
top   = "orw_victim_tb"
files = ["tests/extra/orw_victim_tb.sv"]
inc   = ["tests/extra"]

# Terrain positions above post 63.0 and row 31.0, where the neighbour posts
# clamp (specification 4.3 and 5.1), checked pixel by pixel against the
# reference model from vectors that tests/extra/gen_terrain_edge.py writes.
[[extra_bench]]
top   = "orw_terrain_edge_tb"
files = ["tests/extra/orw_terrain_edge_tb.sv"]
inc   = ["tests/extra"]

# SRAM port clocks: pix_ready dropped in each cycle of a beat and for over
# 10,000 cycles, idle between starts with and without a terrain load, kept
# tiles whose first window is the last one of the frame before, each reset
# in mid-frame, and test mode left through a core reset (specification 3 and
# 4, interface 5.3 and 7). Every pixel is checked against vectors that
# tests/extra/gen_port_clock.py writes from the reference model.
[[extra_bench]]
top   = "orw_port_clock_tb"
files = ["tests/extra/orw_port_clock_tb.sv"]
inc   = ["tests/extra"]

# Terrain beats taken in mode shift, which must leave the terrain memories as
# they were, since every chip select is then inactive (specification 4.1 and
# 7.3). The same frame runs before and after, and once more with the changed
# rows written in mode func to show that the frame reads them.
[[extra_bench]]
top   = "orw_shift_terrain_tb"
files = ["tests/extra/orw_shift_terrain_tb.sv"]
inc   = ["tests/extra"]

[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "simulation model of a kit macro, a wrapper of orw_strict_sram, whose read data lasts one core clock period by a delay"
