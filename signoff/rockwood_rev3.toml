include = ["signoff/rockwood.limits.toml", "signoff/power_sources.toml"]
design = "build/rockwood_rev3/design.json"
patience = 4

# metal revision 3 of the release 1.2 base (make eco-metal): the patched design, its synthesis and the
# changed copy of the release database
[vars]
base = "build/rockwood"
eco = "build/rockwood_rev3"

[files]
synth = "$eco/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# the ECO connects spare cells that stay where they are, and routes only the nets it changed
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
# the signals route on M2 to M7, so the mesh above M7 stays as it was. M1 is not held: the cells' pins are on
# M1, and each new connection to a spare lands a V1 via whose M1 enclosure counts as a change there (the trial
# on the first release 1.2 base: 21 such vias); base_layers holds the cells themselves, fill included.
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: spare cells build the new register, the request gate, the read-data enable and the band clamp in place, and no cell is added, removed, moved or resized"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "sleep"
sdc = ["constraints/sleep.sdc", "constraints/sleep_rev3.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops, the chains are stitched after placement and inferred clock gates get scan_mode on their test pins, so functional mode holds both scan inputs at 0"

[[crossing]]
scheme = "synchroniser"
from = ["power_good"]
to = ["u_pgood_sync.u_stage1"]
reason = "the board's power switch reports power_good without a clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_registers.acknowledge"]
reason = "four-phase request and acknowledge between the ring node on ring_clk and the register side on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_address", "u_ring.command_data", "u_ring.command_write"]
reason = "the ring node holds the command from raising request until acknowledge falls, and the register side takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data", "u_registers.read_error"]
to = ["u_ring.read_hold", "u_ring.error_hold"]
reason = "the register side holds read data from raising acknowledge until its next executed command, which waits for request to fall, and the ring node takes it only after the synchronized acknowledge. A core reset during the handshake changes the error bit alone, and either value that the ring node takes is a true answer, because the data is ignored with bit 44 set"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.u_stage1"]
reason = "core_rst_n asserts asynchronously and is released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.u_stage1"]
reason = "ring_rst_n asserts asynchronously and is released through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["fail_data"]
to = ["u_region.accepted_last", "u_region.accepted_tag"]
modes = ["sleep"]
reason = "the region tracker loads these registers every cycle but uses them only with an accepted record, and no record is accepted in sleep because fail_ready is clamped low while the analysis domain is off"

[[mutants.keep]]
module = "fakeram7_64x256"
reason = "behavioural model of a kit macro, which the design uses but does not contain"

[[mutants.keep]]
module = "fakeram_256x64"
reason = "behavioural model of a kit macro, which the design uses but does not contain"

[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "behavioural model of a kit macro, which the design uses but does not contain"

[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "behavioural model of a kit macro, which the design uses but does not contain"
