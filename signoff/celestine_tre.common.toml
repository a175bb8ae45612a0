# ============================================================================
# celestine_tre.common.toml    Macros, modes, crossings and scan of the block
# ============================================================================

# Shared by the configurations of F6 and of the ECO of release 1.1

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_line_fifo.write_gray"]
to     = ["u_line_fifo.u_write_pointer_sync.meta_q"]
reason = "line FIFO write pointer, Gray coded, core_clk to tx_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_line_fifo.read_gray"]
to     = ["u_line_fifo.u_read_pointer_sync.meta_q"]
reason = "line FIFO read pointer, Gray coded, tx_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.request_q"]
to     = ["u_regs.u_request_sync.meta_q"]
reason = "register request level, cfg_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge_q"]
to     = ["u_cfg_port.u_acknowledge_sync.meta_q"]
reason = "register acknowledge level, core_clk to cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.write_q", "u_cfg_port.address_q", "u_cfg_port.write_data_q"]
reason = "request fields held from before the request level rises until the acknowledge returns; the core uses them only in the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data_q"]
reason = "read data held from before the acknowledge level rises until the next request; the cfg side loads it only when the synchronized acknowledge arrives"

# The line FIFO words cross inside the two-clock macros, where the crossing
# search does not look, so they need no entry. They are read only below the
# synchronized write pointer.

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "tx_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "reset pins into the five reset synchronizers, asserted asynchronously and released through two flip-flops"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "tx_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "reset pins into the reset synchronizers, which stay out of the scan chains and reach no scan flip-flop directly"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped after floorplan and chains stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the datasheet ignores address bits 1:0"
