# Release 1.2: STATUS.SATURATED as a metal-only change of release 1.1
include = "signoff/alic.limits.toml"
name = "alic_saturated"
design = "build/eco/saturated/design.json"

# The synthesis of the patched copy, so that equiv proves the change; layout from the ECO stage
[files]
synth = "build/flow/results/asap7/alic/saturated/1_2_yosys.v"
odb = "build/flow/results/asap7/alic/saturated/6_final.odb"
gds = "build/flow/results/asap7/alic/saturated/6_final.gds"

[frozen]
start = "build/flow/results/asap7/alic/base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the change must fit release 1.1's wafers, so only the metal and via layers may differ from its routed database"

# The change's own targets: no cell added, removed, moved or resized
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

[[mode]]
name = "func"
sdc = ["constraints/alic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alic_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Neighbouring blocks, as the specification states them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Scan ports in functional mode, 40% of their clock
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

# Scan shift, 40% of the 5 ns clock on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Clock crossings
[[crossing]]
scheme = "synchroniser"
from = [
  "u_control.u_command_fifo.write_gray", "u_control.u_command_fifo.write_binary[3]",
  "u_control.u_command_fifo.read_gray", "u_control.u_command_fifo.read_binary[3]",
  "u_control.u_response_fifo.write_gray", "u_control.u_response_fifo.write_binary[3]",
  "u_control.u_response_fifo.read_gray", "u_control.u_response_fifo.read_binary[3]",
]
reason = "FIFO Gray pointers into sync_2ff (synthesis keeps each top Gray bit in the binary pointer's register)"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_control.u_reset_control.u_core_reset_core.second_stage",
  "u_control.u_reset_control.u_core_reset_ring.second_stage",
  "u_control.u_reset_control.u_ring_reset_core.second_stage",
  "u_control.u_reset_control.u_ring_reset_ring.second_stage",
  "u_control.u_reset_control.core_end_running",
]
reason = "reset views and the core end running flag, carried into the other domain by sync_2ff for the FIFO end handshake"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released into each domain by reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_command_fifo.g_entry[*].word"]
reason = "command words are read behind the crossed write pointer, through the empty flag into the command register's clock gate"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_response_fifo.g_entry[*].word"]
reason = "response words are read behind the crossed write pointer, through the empty flag into the ring output select"

# Power
# Leave power.sources out, so that the static drop counts from the M9 VDD and VSS pins as the specification sets it.
[power]
mode = "func"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement, and test_mode stays free because the RTL has its bypass"

# Hand-off views of the change, committed under views/saturated/ and written again by make eco-views
[[rebuilt]]
committed = "views/saturated/alic.lef"
built = "build/views_saturated/alic.lef"

[[rebuilt]]
committed = "views/saturated/alic_*.lib"
built = "build/views_saturated/alic_*.lib"

[[rebuilt]]
committed = "views/saturated/alic_*.sdc"
built = "build/views_saturated/alic_*.sdc"
