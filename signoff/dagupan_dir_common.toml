# Dagupan-DIR sign-off settings that both speed grades share
include = ["signoff/bumps.toml"]

# a flat design of about 90,000 cells, whose tools need more than the default time-outs
patience = 3

# SRAM macros, with our own models in place of the kit's
[[macro]]
name = "fakeram_256x128"
model = ["tb/dir_tb_pkg.sv", "tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "with scan_mode high the core reset pin bypasses its synchronizer and drives the logic directly, and the tester holds it still while it shifts. The shift SDC holds fabric_rst_n high by case analysis, so it crosses nothing there"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and passes a two-flop reset synchronizer in its own domain"

# register handshake between the clocks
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

# planted faults, each caught by the bench
[[fault]]
patch = "tests/cases/fault_halt_bit_before_write.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_halt_parity_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_request_third_stage.patch"
fails = "bench"

# the AHB-Lite slave as it was before its ERROR data and fabric reset mends
[[fault]]
patch = "tests/cases/fault_error_read_data.patch"
fails = "bench:run/test=errors*"

[[fault]]
patch = "tests/cases/fault_reset_wait_states.patch"
fails = "bench:run/test=resets*"

# hand mutants of halt on error
# The 1.1 GHz grade's run names end in its fabric period, so a run is matched by its prefix.
[[fault]]
patch = "tests/cases/mutant_halt_load_zero.patch"
fails = "bench:run/test=halt*"

[[fault]]
patch = "tests/cases/mutant_halt_memory_only.patch"
fails = "bench:run/test=halt*"

[[fault]]
patch = "tests/cases/mutant_halt_clear_halt_one.patch"
fails = "bench:run/test=halt*"

[[fault]]
patch = "tests/cases/mutant_halt_clear_lost.patch"
fails = "bench:run/test=halt*"

# The halt run writes CONTROL before it reads it, so a wrong reset value is caught by the errors run.
[[fault]]
patch = "tests/cases/mutant_halt_reset_one.patch"
fails = "bench:run/test=errors*"

[[fault]]
patch = "tests/cases/mutant_halt_read_zero.patch"
fails = "bench:run/test=halt*"

[[fault]]
patch = "tests/cases/mutant_halt_hold_one.patch"
fails = "bench:run/test=halt*"

[[fault]]
patch = "tests/cases/mutant_halt_any_write.patch"
fails = "bench:run/test=halt*"

# hand-off views, committed by make update-views and rebuilt by make views
[[rebuilt]]
committed = "views/dagupan_dir.lef"
built = "build/views/dagupan_dir.lef"

[[rebuilt]]
committed = "views/dagupan_dir_*.lib"
built = "build/views/dagupan_dir_*.lib"

[[rebuilt]]
committed = "views/pin_order/*.txt"
built = "build/views/pin_order/*.txt"

[[rebuilt]]
committed = "views/base_layers.txt"
built = "build/views/base_layers.txt"

[[rebuilt]]
committed = "views/spare_cells.txt"
built = "build/views/spare_cells.txt"
