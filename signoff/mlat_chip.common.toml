# mlat_chip sign-off settings shared by the base and the ECO

# Every check's time-out, three times the default for a full chip
patience = 3

# Kit views with the pad ring's cells
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# Pad cells' timing at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/mlat_chip.sdc"]
vars = { MLAT_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mlat_chip.sdc"]
vars = { MLAT_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/mlat_chip.sdc"]
vars = { MLAT_MODE = "bist" }

# Scan capture cycle: test_mode 1, scan_en 0, every domain on clk
[[mode]]
name = "capture"
sdc = ["constraints/mlat_chip.sdc"]
vars = { MLAT_MODE = "capture" }

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Sample buffers, two per channel
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Record queue, two side by side
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches eight chains after the first placement; the RTL declares the scan ports and ties scan_out low"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the layout puts a lockup latch wherever a scan chain passes between two clock domains on the same edge, open while the leaving flop's clock is low, so that the bit holds for half a cycle against the skew between the trees"

# Reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode takes the pad reset past every reset synchronizer, so that scan shift and capture see no reset launched from a flop; the tester holds rst_n still while it shifts and captures"

# The SPI frame logic takes rst_n from the pad, as it takes spi_cs_n, ahead
# of the synchronized resets below
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.receive", "u_core.u_spi_slave.transmit"]
modes = ["func", "bist"]
reason = "spi_sclk runs only during a frame, so no synchronizer can be clocked by it; at the release only bit_count[0] and receive[0] can leave their reset values, so the edge nearest the release either counts as a frame's first bit or is ignored, and no other state is at risk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "outside pin, asserted at once and released through a reset synchronizer in clk and in each ADC clock"

# The SPI holding registers take the core reset as it is. spi_sclk runs only
# during a frame, so no synchronizer can be clocked by it.
[[crossing]]
scheme = "other"
from = ["u_core.u_reset_sync.stage2"]
to = ["u_core.u_spi_slave.command", "u_core.u_spi_slave.read_toggle", "u_core.u_spi_slave.write_hold", "u_core.u_spi_slave.write_toggle"]
reason = "rst_n holds the SPI frame logic in reset too, so the holding registers load no sooner than the 8th rising edge of spi_sclk after rst_n rises, at least 280 ns later at 25 MHz, while stage2 rises within three clk cycles of it; until that edge their inputs equal their reset values"

# A channel's capture reset
[[crossing]]
scheme = "reset"
from = ["u_core.g_channel[*].u_channel.u_capture.u_read_reset.stage2"]
reason = "the capture reset, released in clk, reaches the ADC side only through that side's own reset synchronizer"

# 1-PPS
[[crossing]]
scheme = "synchroniser"
from = ["pps"]
reason = "outside pin, synchronized in each ADC clock and in clk"

# ADC sample FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_channel[*].u_channel.u_capture.write_gray", "u_core.g_channel[*].u_channel.u_capture.read_gray"]
reason = "Gray-coded FIFO pointers, of which one bit changes at each write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_channel[*].u_channel.u_capture.drop_toggle"]
reason = "toggles once for each sample dropped at a full FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_channel[*].u_channel.u_capture.fifo_mem"]
to = ["u_core.g_channel[*].u_channel.u_capture.pop_x", "u_core.g_channel[*].u_channel.u_capture.pop_flag"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written"

# SPI toggle handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.write_toggle", "u_core.u_spi_slave.read_toggle"]
reason = "each toggles once for each write or read command"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.command", "u_core.u_spi_slave.write_hold"]
reason = "the command and written data stand in the holding register before their toggle changes, and the core reads them only on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_slave.read_hold"]
to = ["u_core.u_spi_slave.transmit"]
reason = "read_hold is loaded about five clk cycles after the read toggle at the 8th spi_sclk edge, and the shift register takes it at the 16th edge, 320 ns later at 25 MHz"

# Board drivers and loads, an assumption until a board design exists
[[timing.port]]
name = "*"
driver = "sg13g2_IOPadOut4mA"
load_ff = 5000

# Tester, a quarter of the clk period for scan_in in func and bist
[[timing.port]]
name = ["scan_in"]
modes = ["func", "bist"]
input_pct = [0, 25]

# Tester in shift and capture: inputs driven from an eighth to a quarter of
# the 40 ns period after the clk edge, outputs strobed a quarter before it
[[timing.port]]
name = ["adc*_d", "spi_mosi", "spi_cs_n", "scan_in", "rec_clk", "rec_data", "rec_valid", "spi_miso", "scan_out"]
modes = ["shift", "capture"]
input_pct = [12.5, 25]
output_pct = [0, 25]

# Output pads driving the board's load
[[timing.macro_pin]]
name = ["u_pad_rec_clk.u_cell/pad", "u_pad_rec_data*.u_cell/pad", "u_pad_rec_valid.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad", "u_pad_scan_out*.u_cell/pad"]
reason = "the board's assumed 5 pF lies above the output pad's Liberty limit of about 2 pF but inside its delay tables, which reach 15 pF"

# Analog monitor pads
[[timing.analog_port]]
name = ["mon"]
reason = "analog pads kept for the next revision's process and temperature monitor, with no core connection"

# Activity for power
[power]
workload = "test=workload"

