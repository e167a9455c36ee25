# Dagupan-DIR sign-off configuration, ECO revision (halt on error)
include = ["signoff/dagupan_dir.limits.toml", "signoff/bumps.toml"]
design = "$eco/design.json"
patience = 3

# eco/apply.sh writes the patched copy to $eco/src and its design file to $eco/design.json
[vars]
eco = "build/eco"

# The netlist is the patched copy's synthesis (make eco-synth), and the database is release 1.3's with the
# spare-cell change (make eco-layout) once routed.
[files]
synth = "$eco/flow/1_synth.v"
odb = "$eco/flow/final.odb"
gds = "$eco/flow/final.gds"

# A metal-only change: the base layers, pins and outline of the rebuilt release 1.3 database stay as they are.
[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, with the bench's models from the patched copy
[[macro]]
name = "fakeram_256x128"
model = ["$eco/src/tb/dir_tb_pkg.sv", "$eco/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["$eco/src/tb/models/fakeram_256x64.v"]

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "with scan_mode high the reset pins bypass their synchronizers and drive the logic directly, and the tester holds them still while it shifts"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and passes a two-flop reset synchronizer in its own domain"

# register handshake between the clocks; the halt bit is loaded from the same held write data
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_request"]
gated_by = ["u_core_reset_sync.second_stage"]
reason = "request of the register bridge into the core domain, whose synchronizer the core reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.bridge_acknowledge", "u_core_reset_sync.second_stage"]
reason = "acknowledge of the register bridge, and the core reset status that makes the AHB-Lite slave answer ERROR"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_write", "u_ahb_slave.bridge_address", "u_ahb_slave.bridge_write_data"]
reason = "held by the fabric side while the request is high, and taken only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.bridge_read_data", "u_regfile.bridge_error"]
reason = "held by the core side while the acknowledge is high, and taken only after the synchronized acknowledge"

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the synthesized netlist has the scan ports but no chains"

# structure
[[allow]]
what = "constant_output"
names = ["mc_req_data[45]", "mc_req_data[46]"]
reason = "the entry field of a memory request has room for 32 entries and the table has 8, so its two top bits are always 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so only htrans[1] tells an active transfer"

[power]
workload = "test=workload"

# faults in the new logic, planted in the patched copy
[[fault]]
name = "halt_bit_before_write"
build = "bash eco/apply.sh $eco && patch -p1 -d $eco/src < eco/fault_old_halt_bit.patch"
fails = "bench"

[[fault]]
name = "halt_ignores_memory_errors"
build = "bash eco/apply.sh $eco && patch -p1 -d $eco/src < eco/fault_parity_only.patch"
fails = "bench"

# the ECO revision's views, committed by make eco-update-views
[[rebuilt]]
committed = "eco/views/dagupan_dir.lef"
built = "$eco/views/dagupan_dir.lef"

[[rebuilt]]
committed = "eco/views/dagupan_dir_*.lib"
built = "$eco/views/dagupan_dir_*.lib"

[[rebuilt]]
committed = "eco/views/pin_order/*.txt"
built = "$eco/views/pin_order/*.txt"

[[rebuilt]]
committed = "eco/views/base_layers.txt"
built = "$eco/views/base_layers.txt"

[[rebuilt]]
committed = "eco/views/spare_cells.txt"
built = "$eco/views/spare_cells.txt"

# no cell added, removed or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
