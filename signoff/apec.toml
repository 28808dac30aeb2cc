include = "signoff/apec.limits.toml"
design = "design.json"
# A whole top run reads a layout of about 140 MB, and its DRC decks ran past their time-out in R2's
# recording run, so every tool gets twice its time.
patience = 2

[vars]
build = "build"                    # the build tree; signoff run -D build=OTHER judges another

[files]
synth = "$build/apec/1_synth.v"
odb = "$build/apec/6_final.odb"
gds = "$build/apec/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/apec/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apec/shift.sdc"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# hardened partition
[[macro]]
name = "apec_channel"
lef = "$build/apec_channel/apec_channel.lef"
gds = "$build/apec_channel/6_final.gds"
lib = { slow = "$build/apec_channel/apec_channel_slow.lib", typical = "$build/apec_channel/apec_channel_typ.lib", fast = "$build/apec_channel/apec_channel_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in and stitched during placement, and the RTL ties the spine's scan_out bits low"

# receive FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.u_write_pointer_sync.async_in*", "u_rx_fifo.read_gray[*"]
reason = "Gray-coded FIFO pointers, each through a two-flop apec_sync in the other clock domain (synthesis names the write pointer after the synchroniser input it drives)"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry*"]
reason = "a FIFO word is read only after the synchronised write pointer shows it written"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.overrun", "u_rx_fifo.overrun_done"]
reason = "single-bit levels of the FIFO handshakes (overrun, overrun emptied), each a register that enters the other clock domain through a two-flop apec_sync"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["adc_rst_n"]
to = ["u_rx_fifo.u_adc_reset_sync.*"]
modes = ["func"]
reason = "the core domain sees adc_rst_n only through this two-flop apec_sync on core_clk, which holds the FIFO read side and rx_active from a core_clk edge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n"]
to = ["u_core_reset_sync.*", "u_fifo_write_reset_sync.*", "u_rx_fifo.u_write_clear_sync.*"]
modes = ["func"]
reason = "each apec_reset_sync asserts asynchronously and releases after two edges of its own clock. core_rst_n resets the whole core domain from one tree, adc_rst_n & core_rst_n drive rx_tready and two adc_clk registers that sample them before the FIFO write side acts, and they release the write side's clear"

[[crossing]]
scheme = "reset"
from = ["u_rx_fifo.read_running"]
to = ["u_rx_fifo.u_write_clear_sync.*"]
modes = ["func"]
reason = "the core's synchronised copy of adc_rst_n enters the adc_clk domain only at the reset pins of u_write_clear_sync, an apec_reset_sync that asserts the FIFO write side's clear once the core has stopped reading and releases it after two adc_clk edges"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n", "u_rx_fifo.read_running"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and the tester holds both resets inactive while it shifts, which holds the write side's clear request high whatever read_running shifts"
