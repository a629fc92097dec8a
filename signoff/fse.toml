# ============================================================================
# fse.toml  Sign-off configuration of the flat block
# ============================================================================

include = ["signoff/fse.limits.toml", "signoff/fse_contacts.toml"]
design  = "design.json"

[files]
synth = "build/synth/fse.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fse_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Committed views, written by make views and copied by make views-update
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/fse.lef"
built     = "build/views/fse.lef"

[[rebuilt]]
committed = "views/fse_slow.lib"
built     = "build/views/fse_slow.lib"

[[rebuilt]]
committed = "views/fse_typical.lib"
built     = "build/views/fse_typical.lib"

[[rebuilt]]
committed = "views/fse_fast.lib"
built     = "build/views/fse_fast.lib"

# ----------------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_regs.ack"]
reason = "toggle request and acknowledge of the register handshake"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_rst.rst_n_meta", "u_core_rst_apb.rst_n_meta"]
reason = "core reset pin, synchronized into both clocks"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb_rst.rst_n_meta", "u_apb_rst_core.rst_n_meta"]
reason = "APB reset pin, synchronized into both clocks"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata"]
to     = ["u_apb.rdata"]
reason = "read data held by the core end and taken only when the synchronized acknowledge equals the request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
reason = "address, data and direction held by the APB end until the acknowledge returns, taken when the synchronized request toggles"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]",
          "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "word addresses only, and no register field above bit 20"

# ----------------------------------------------------------------------------
# Registers that synthesis re-encodes
# ----------------------------------------------------------------------------

[[retimed]]
registers = ["u_fit.u_loop.carry_row", "u_fit.u_loop.high_carry"]
reason    = "synthesis re-encodes the carry row of each delay-word sum and its registered high byte, so their next states differ bit by bit; the synthesized netlist is proved equal to the RTL with registers free by make equiv, an own check of this configuration in make signoff"

[[retimed]]
registers = ["u_fit.u_loop.low"]
reason    = "the low-byte sum of each delay-word sum adds the re-encoded carry row, so its bits differ from the RTL's too; the same proof, make equiv, covers it"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# The sources, at the chip's contacts, are in signoff/fse_contacts.toml.
