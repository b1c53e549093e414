# Revision 1.5.1: release 1.5's top with the metal-only change of EVENTS and IRQ_EN bit 5, built from the spare
# cells on release 1.5's final database. Everything below [frozen] is release 1.5's top configuration.
include = "signoff/bagan_spu.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/bagan_spu/1_synth.v"
def = "build/eco/bagan_spu/final/bagan_spu.def"
gds = "build/eco/bagan_spu/final/bagan_spu.gds"

# The change keeps every cell, fill cell and pin of the base, and its wires on M1, the one base layer that the
# database holds wires on. The layers below M1 lie inside the cells, which base_layers keeps. The start is the DEF
# that the base's 7_final stage writes with its database, whose format sign-off's layout reader can't read.
[frozen]
start = "build/bagan_spu/7_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1"]
except = ["eco_*", "spare_g01_low", "spare_g14_low", "spare_g15_low", "_02107_", "_06042_", "_10485_", "_10542_",
  "_10583_", "_10601_", "_10717_", "_10718_", "_10731_", "_10746_", "_10747_", "_17247_", "clknet_leaf_1_fab_clk",
  "net12774", "net683", "_10584_", "net7862"]
reason = """a metal-only change on release 1.5's base layers, which hold the layers up to M1. The nets excepted are the \
change's own, the tie nets of the groups it uses, the base nets that gain or lose a pin in the change list, and two \
nets that the router moved beside them (_10584_, net7862). Each of their pins is reached by a V1 via, which the check \
counts on M1 by its lower enclosure; that enclosure lies inside the cell's M1 pin, and the mask list finds the M1 mask \
unchanged."""

[[mode]]
name = "func"
sdc = ["constraints/bagan_spu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bagan_spu.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "bagan_tile"
lef = "build/bagan_tile/views/bagan_tile.lef"
gds = "build/bagan_tile/final/bagan_tile.gds"
lib = { slow = "build/bagan_tile/views/bagan_tile_ss.lib", fast = "build/bagan_tile/views/bagan_tile_ff.lib", typical = "build/bagan_tile/views/bagan_tile_tt.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the host port takes NONSEQ and SEQ alike, so htrans[1] alone marks a transfer and bit 0 is never read"

# Clock-domain crossings between the core and fabric clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_cfg.request", "u_host.u_cfg.acknowledge", "u_host.u_bank_access.request", "u_host.u_bank_access.acknowledge", "u_host.g_event[*].u_event.toggle", "u_host.g_event[*].u_event.acknowledge", "u_host.u_reset.core_up"]
reason = "request and acknowledge of the configuration and bank handshakes, the event toggles with their acknowledges, and the core-ready flag, each into a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_host.u_reset.fab_reset_stage1"]
reason = "the fabric reset reaches the core domain only through a two-stage synchroniser, which clears the handshake registers there"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_cfg.held_*", "u_host.u_bank_access.held_*"]
reason = "mode, origin and bank request words are held still from before the request rises until it falls, and the core side takes them once the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_loader.u_arbiter.host_rdata"]
to = ["u_host.u_ahb.hrdata"]
reason = "bank read data loads once before the acknowledge rises and holds until the next read, and the fabric side takes it once the synchronised acknowledge arrives"

[[coverage.exclude]]
module = "bagan_ahb_slave"
text = ["default: begin"]
reason = "with hreadyout low and no transfer deferred, the phase is always read, error or a bank phase (a register write never waits), so no input takes the default arm of the hreadyout case; the text also matches the default arm of the phase case, which the benches do reach"

# Bars of release 1.5 on sign-off's figures: the mean core clock arrival at the top's registers and the power on
# the workload. The change adds no cell, so the placed cells stay release 1.5's.
[[goal]]
figure = "clock_latency_ns"
max = 0.450

[[goal]]
figure = "placed_cells"
min = 26394
max = 26394

[[goal]]
figure = "power_mw"
max = 88.0

# Port budgets that the locked limits leave to the implementation: each reset takes its domain's input budget,
# irq the host port's, and scan ports a tenth of the core period in functional mode.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0714]
output_ns = [0.0, 0.0714]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Feed points: three on the M9 strap under each 16 um bump, each rail's bumps on a 40 um grid, the two rails
# offset by half a pitch and the pattern centred on the core. Written by flow/bagan_spu/route.tcl into
# build/bagan_spu/reports/ and copied here; make check-sources holds the two equal.
[power]
sources.VDD = [["M9", 15.080, 7.942], ["M9", 15.080, 13.275], ["M9", 15.080, 18.608], ["M9", 15.080, 47.942], ["M9", 15.080, 53.275], ["M9", 15.080, 58.608], ["M9", 15.080, 87.942], ["M9", 15.080, 93.275], ["M9", 15.080, 98.608], ["M9", 15.080, 127.942], ["M9", 15.080, 133.275], ["M9", 15.080, 138.608], ["M9", 15.080, 167.942], ["M9", 15.080, 173.275], ["M9", 15.080, 178.608], ["M9", 56.680, 7.942], ["M9", 56.680, 13.275], ["M9", 56.680, 18.608], ["M9", 56.680, 47.942], ["M9", 56.680, 53.275], ["M9", 56.680, 58.608], ["M9", 56.680, 87.942], ["M9", 56.680, 93.275], ["M9", 56.680, 98.608], ["M9", 56.680, 127.942], ["M9", 56.680, 133.275], ["M9", 56.680, 138.608], ["M9", 56.680, 167.942], ["M9", 56.680, 173.275], ["M9", 56.680, 178.608], ["M9", 93.080, 7.942], ["M9", 93.080, 13.275], ["M9", 93.080, 18.608], ["M9", 93.080, 47.942], ["M9", 93.080, 53.275], ["M9", 93.080, 58.608], ["M9", 93.080, 87.942], ["M9", 93.080, 93.275], ["M9", 93.080, 98.608], ["M9", 93.080, 127.942], ["M9", 93.080, 133.275], ["M9", 93.080, 138.608], ["M9", 93.080, 167.942], ["M9", 93.080, 173.275], ["M9", 93.080, 178.608], ["M9", 134.680, 7.942], ["M9", 134.680, 13.275], ["M9", 134.680, 18.608], ["M9", 134.680, 47.942], ["M9", 134.680, 53.275], ["M9", 134.680, 58.608], ["M9", 134.680, 87.942], ["M9", 134.680, 93.275], ["M9", 134.680, 98.608], ["M9", 134.680, 127.942], ["M9", 134.680, 133.275], ["M9", 134.680, 138.608], ["M9", 134.680, 167.942], ["M9", 134.680, 173.275], ["M9", 134.680, 178.608], ["M9", 176.280, 7.942], ["M9", 176.280, 13.275], ["M9", 176.280, 18.608], ["M9", 176.280, 47.942], ["M9", 176.280, 53.275], ["M9", 176.280, 58.608], ["M9", 176.280, 87.942], ["M9", 176.280, 93.275], ["M9", 176.280, 98.608], ["M9", 176.280, 127.942], ["M9", 176.280, 133.275], ["M9", 176.280, 138.608], ["M9", 176.280, 167.942], ["M9", 176.280, 173.275], ["M9", 176.280, 178.608], ["M9", 212.680, 7.942], ["M9", 212.680, 13.275], ["M9", 212.680, 18.608], ["M9", 212.680, 47.942], ["M9", 212.680, 53.275], ["M9", 212.680, 58.608], ["M9", 212.680, 87.942], ["M9", 212.680, 93.275], ["M9", 212.680, 98.608], ["M9", 212.680, 127.942], ["M9", 212.680, 133.275], ["M9", 212.680, 138.608], ["M9", 212.680, 167.942], ["M9", 212.680, 173.275], ["M9", 212.680, 178.608], ["M9", 254.280, 7.942], ["M9", 254.280, 13.275], ["M9", 254.280, 18.608], ["M9", 254.280, 47.942], ["M9", 254.280, 53.275], ["M9", 254.280, 58.608], ["M9", 254.280, 87.942], ["M9", 254.280, 93.275], ["M9", 254.280, 98.608], ["M9", 254.280, 127.942], ["M9", 254.280, 133.275], ["M9", 254.280, 138.608], ["M9", 254.280, 167.942], ["M9", 254.280, 173.275], ["M9", 254.280, 178.608], ["M9", 295.880, 7.942], ["M9", 295.880, 13.275], ["M9", 295.880, 18.608], ["M9", 295.880, 47.942], ["M9", 295.880, 53.275], ["M9", 295.880, 58.608], ["M9", 295.880, 87.942], ["M9", 295.880, 93.275], ["M9", 295.880, 98.608], ["M9", 295.880, 127.942], ["M9", 295.880, 133.275], ["M9", 295.880, 138.608], ["M9", 295.880, 167.942], ["M9", 295.880, 173.275], ["M9", 295.880, 178.608]]
sources.VSS = [["M9", 33.280, 27.942], ["M9", 33.280, 33.275], ["M9", 33.280, 38.608], ["M9", 33.280, 67.942], ["M9", 33.280, 73.275], ["M9", 33.280, 78.608], ["M9", 33.280, 107.942], ["M9", 33.280, 113.275], ["M9", 33.280, 118.608], ["M9", 33.280, 147.942], ["M9", 33.280, 153.275], ["M9", 33.280, 158.608], ["M9", 33.280, 187.942], ["M9", 33.280, 193.275], ["M9", 33.280, 198.608], ["M9", 74.880, 27.942], ["M9", 74.880, 33.275], ["M9", 74.880, 38.608], ["M9", 74.880, 67.942], ["M9", 74.880, 73.275], ["M9", 74.880, 78.608], ["M9", 74.880, 107.942], ["M9", 74.880, 113.275], ["M9", 74.880, 118.608], ["M9", 74.880, 147.942], ["M9", 74.880, 153.275], ["M9", 74.880, 158.608], ["M9", 74.880, 187.942], ["M9", 74.880, 193.275], ["M9", 74.880, 198.608], ["M9", 116.480, 27.942], ["M9", 116.480, 33.275], ["M9", 116.480, 38.608], ["M9", 116.480, 67.942], ["M9", 116.480, 73.275], ["M9", 116.480, 78.608], ["M9", 116.480, 107.942], ["M9", 116.480, 113.275], ["M9", 116.480, 118.608], ["M9", 116.480, 147.942], ["M9", 116.480, 153.275], ["M9", 116.480, 158.608], ["M9", 116.480, 187.942], ["M9", 116.480, 193.275], ["M9", 116.480, 198.608], ["M9", 152.880, 27.942], ["M9", 152.880, 33.275], ["M9", 152.880, 38.608], ["M9", 152.880, 67.942], ["M9", 152.880, 73.275], ["M9", 152.880, 78.608], ["M9", 152.880, 107.942], ["M9", 152.880, 113.275], ["M9", 152.880, 118.608], ["M9", 152.880, 147.942], ["M9", 152.880, 153.275], ["M9", 152.880, 158.608], ["M9", 152.880, 187.942], ["M9", 152.880, 193.275], ["M9", 152.880, 198.608], ["M9", 194.480, 27.942], ["M9", 194.480, 33.275], ["M9", 194.480, 38.608], ["M9", 194.480, 67.942], ["M9", 194.480, 73.275], ["M9", 194.480, 78.608], ["M9", 194.480, 107.942], ["M9", 194.480, 113.275], ["M9", 194.480, 118.608], ["M9", 194.480, 147.942], ["M9", 194.480, 153.275], ["M9", 194.480, 158.608], ["M9", 194.480, 187.942], ["M9", 194.480, 193.275], ["M9", 194.480, 198.608], ["M9", 236.080, 27.942], ["M9", 236.080, 33.275], ["M9", 236.080, 38.608], ["M9", 236.080, 67.942], ["M9", 236.080, 73.275], ["M9", 236.080, 78.608], ["M9", 236.080, 107.942], ["M9", 236.080, 113.275], ["M9", 236.080, 118.608], ["M9", 236.080, 147.942], ["M9", 236.080, 153.275], ["M9", 236.080, 158.608], ["M9", 236.080, 187.942], ["M9", 236.080, 193.275], ["M9", 236.080, 198.608], ["M9", 272.480, 27.942], ["M9", 272.480, 33.275], ["M9", 272.480, 38.608], ["M9", 272.480, 67.942], ["M9", 272.480, 73.275], ["M9", 272.480, 78.608], ["M9", 272.480, 107.942], ["M9", 272.480, 113.275], ["M9", 272.480, 118.608], ["M9", 272.480, 147.942], ["M9", 272.480, 153.275], ["M9", 272.480, 158.608], ["M9", 272.480, 187.942], ["M9", 272.480, 193.275], ["M9", 272.480, 198.608], ["M9", 314.080, 27.942], ["M9", 314.080, 33.275], ["M9", 314.080, 38.608], ["M9", 314.080, 67.942], ["M9", 314.080, 73.275], ["M9", 314.080, 78.608], ["M9", 314.080, 107.942], ["M9", 314.080, 113.275], ["M9", 314.080, 118.608], ["M9", 314.080, 147.942], ["M9", 314.080, 153.275], ["M9", 314.080, 158.608], ["M9", 314.080, 187.942], ["M9", 314.080, 193.275], ["M9", 314.080, 198.608]]
