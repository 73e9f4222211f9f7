include = "signoff/mcrx_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mcrx_chip/results/ihp-sg13g2/mcrx_chip/base/1_2_yosys.v"
odb = "build/mcrx_chip/results/ihp-sg13g2/mcrx_chip/base/6_final.odb"
gds = "build/mcrx_chip/results/ihp-sg13g2/mcrx_chip/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/mcrx_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/mcrx_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/mcrx_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/mcrx_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcrx_chip.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mcrx_chip.func.sdc", "constraints/mcrx_chip.mbist.sdc"]

# scan, added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["bra_data*", "brb_data*"]
stage = "layout"
reason = "scan chains are stitched after placement, with scan in on the branch A pads and scan out on the branch B pads, which drive only in test mode; the branch B capture registers read the driven pads back while test_mode is 1"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another, open while the clock is low"

# branch clock switch, ahead of the resets since ddc_run is also the branch domain's reset
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.ddc_run"]
to = ["u_core.u_clock_reset.u_ddc_request_sync.sync_meta"]
reason = "the request to run the branch clock domain passes to ddc_clk through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.u_ddc_request_sync.q"]
to = ["u_core.u_clock_reset.u_ddc_state_sync.sync_meta"]
reason = "the branch domain's acknowledgement returns to clk through a two-flop synchroniser"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n", "u_core.u_clock_reset.ddc_run"]
modes = ["func", "mbist"]
reason = "each domain's reset is released through its own reset synchroniser; ddc_run holds the branch domain in reset while its clock is switched"

[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronisers so that the tester drives every reset directly; both resets stay inactive through shift and capture"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_cs_n", "spi_mosi"]
to = ["u_core.u_spi.u_pin_sync.sync_meta"]
reason = "the SPI pins are sampled by clk through two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["slot_strobe"]
to = ["u_core.u_slot_timer.u_strobe_sync.sync_meta"]
reason = "the slot strobe is sampled by clk through a two-flop synchroniser and edge-detected after it"

# branch capture FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture_a.u_fifo.wr_gray", "u_core.u_capture_a.u_fifo.rd_gray", "u_core.u_capture_b.u_fifo.wr_gray", "u_core.u_capture_b.u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing a write or read"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture_a.u_fifo.entry", "u_core.u_capture_b.u_fifo.entry"]
to = ["u_core.u_capture_a.u_fifo.head", "u_core.u_capture_b.u_fifo.head"]
reason = "a FIFO word is read only after its write pointer has passed the synchroniser, and is stable from then until the read pointer releases it"


# MBIST between tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.mbist_toggle"]
to = ["u_core.u_mbist.u_toggle_sync.sync_meta"]
reason = "the TAP requests a run by toggling one level, which clk synchronises and edge-detects"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.busy", "u_core.u_mbist.done", "u_core.u_mbist.pass", "u_core.u_mbist.failed", "u_core.u_mbist.refused"]
to = ["u_core.u_tap.u_status_sync.sync_meta"]
reason = "MBIST status bits are levels that hold from the end of a run until the next request, read by tck through two-flop synchronisers"

# peak power over the decision pass of the peak run, from its slot strobe to the interrupt at the pass's end,
# as the run prints them. The supplies are fed on each core supply pad's join to the ring.
[power]
mode = "func"
workload = "test=peak"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [
  ["TopMetal2", 289.00, 411.63], ["TopMetal2", 289.00, 1332.76], ["TopMetal2", 402.94, 289.00],
  ["TopMetal2", 2026.18, 289.00], ["TopMetal2", 650.64, 2515.00], ["TopMetal2", 2515.00, 1257.16],
]
sources.VSS = [
  ["TopMetal2", 309.00, 528.66], ["TopMetal2", 309.00, 1475.66], ["TopMetal1", 1024.48, 309.00],
  ["TopMetal1", 2404.18, 309.00], ["TopMetal1", 1181.99, 2495.00], ["TopMetal2", 2495.00, 398.66],
]

# pads into the board's load
[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_tdo/pad", "u_pad_brb_data_*/pad"]
reason = "the output pads drive the specification's board loads, 10 pF on the outputs and the 0.5 pF board net on the branch B inouts in shift, and even at 0.5 pF their edge (2.7 ns slow) is over the 1.2 ns that their Liberty limits state; their delay tables reach 10 to 30 pF"
