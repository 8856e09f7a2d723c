# Yacuiba-BICM sign-off configuration
include = [
  "signoff/yacuiba_bicm.limits.toml",
  "signoff/yacuiba_bicm.power_$power.toml",
  "signoff/yacuiba_bicm.sources.toml",
]
name = "yacuiba_bicm-$power"
design = "design.json"
patience = 4

# Power workload (func or shift) and the flow's results folder
[vars]
power = "func"
results = "build/flow/results/ihp-sg13g2/yacuiba_bicm/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

# Scan data pins in functional mode: the chip holds them idle, so a short budget serves
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops by scan flops, stitches the chains and ties the inferred clock gates' test pins to scan_en"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in scan mode every internal reset follows rst_n directly through the reset synchronisers' bypass, and the tester drives it from its clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchroniser in its own domain"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle", "*ack_toggle"]
reason = "request and acknowledge toggles between the APB and core domains"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset.second_stage", "apb_reset.second_stage"]
reason = "each domain's synchronised reset, brought into the other domain as a synchronous clear of its handshake end"

[[crossing]]
scheme = "qualified"
from = ["*request_addr", "*request_write", "*request_data", "*response_data"]
reason = "held from before the toggle until the acknowledge, and read only on the synchronised toggle's event"

# APB bits that no register uses
[[allow]]
what = "constant_output"
names = ["apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]"]
reason = "no register has a field at read data bits 18 to 21 and 23, and reserved bits read 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and decoded from apb_paddr[11:2]"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]"]
reason = "no writable field sits at write data bits 5 to 7 and 18 to 23"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts a transfer in its setup phase and marks the access phase with its own pending and pready flags, so synthesis removes the only use of apb_penable"

# Layout rules
# The block holds over 10,000 cells, so the kit's extra rules stay out, as at a release.
# With them, two parts of the deck had not ended after an hour on run r06.
[decks]
extra_rules = false
