# release 1.4: release 1.2's function at 800 MHz with write-strobe clock gates, a layout of its own
# from synthesis
include = "signoff/pacarana_mp_lp.limits.toml"
name = "pacarana_mp_lp"
design = "lp/design.json"
patience = 2

[files]
synth = "build/lp/synth/pacarana_mp.v"
def = "build/lp/flow/results/asap7/pacarana_mp/base/6_final.def"
gds = "build/lp/flow/results/asap7/pacarana_mp/base/6_final.gds"

# the pin places that the build's flow keeps are release 1.2's, as its abstract gives them
[[rebuilt]]
committed = "flow/pin_places.tsv"
built = "build/metal/pin_places.tsv"

# the build's clock tables, pin table and spare table follow its layout
[[rebuilt]]
committed = "doc/clock_tables_lp.rst"
built = "build/lp/clock_doc/clock_tables.rst"

[[rebuilt]]
committed = "doc/integration_pins_lp.inc"
built = "build/lp/handoff_check/integration_pins.inc"

[[rebuilt]]
committed = "doc/spare_cells_lp.inc"
built = "build/lp/spare_table/spare_cells.inc"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 0 passes from the hclk flops to the core_clk flops"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is NONSEQ or SEQ, both with htrans[1] set, and the slave treats them alike"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "hresetn"]
reason = "both resets are asserted asynchronously at their ports and reach only their two-flop synchronizers, and hresetn also the gate that holds hreadyout high in reset, which feeds no register"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request", "u_ahb_bridge.host_view", "u_ahb_bridge.acknowledge", "u_ahb_bridge.core_active"]
reason = "four-phase handshake between hclk and core_clk; each level crosses through pmp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.access_address", "u_ahb_bridge.access_write", "u_ahb_bridge.access_wdata", "u_regs.access_rdata"]
reason = "access_address, access_write and access_wdata are held stable while the request is high, and every core register that takes them is enabled by access_valid, which is high only while the request is; access_rdata is loaded with access_valid, held until the next access and taken on hclk only after the synchronized acknowledge"
