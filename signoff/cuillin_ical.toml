# ==============================================================================
# cuillin_ical.toml    Sign-off configuration of the flat block
# ==============================================================================

include = "signoff/cuillin_ical.limits.toml"
design  = "design.json"

# Another build folder is judged with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in open"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches, one where a scan chain passes from one clock domain to the other; transparent low, they hold the last bit of the earlier domain for half a cycle"

[[allow]]
what   = "constant_output"
names  = ["out_data[31]"]
reason = "sign bit of the reflectivity, a positive binary16 (interface, section 3)"

[[allow]]
what   = "constant_output"
names  = ["out_data[45]", "out_data[46]", "out_data[47]", "out_data[48]", "out_data[49]", "out_data[50]", "out_data[51]", "out_data[52]", "out_data[53]", "out_data[54]", "out_data[55]", "out_data[56]", "out_data[57]", "out_data[58]", "out_data[59]", "out_data[60]", "out_data[61]", "out_data[62]", "out_data[63]"]
reason = "bits 63:45 of the output beat are zero (interface, section 3)"

[[allow]]
what   = "unread_input"
names  = ["in_data[49]", "in_data[50]", "in_data[51]", "in_data[52]", "in_data[53]", "in_data[54]", "in_data[55]", "in_data[56]", "in_data[57]", "in_data[58]", "in_data[59]", "in_data[60]", "in_data[61]", "in_data[62]", "in_data[63]"]
reason = "bits 63:49 of the input beat are reserved and ignored (interface, section 2)"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports; assertion and release both pass two stages in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "test_mode routes the reset ports straight to the reset pins; the tester holds them inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_out"]
reason = "register-port request level, cfg_clk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.ack_out"]
reason = "register-port acknowledge level, clk to cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.command_write", "u_reg_port.command_addr", "u_reg_port.command_wdata"]
reason = "command held from the request until the acknowledge; the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.response"]
reason = "read data held until the request falls; the port side captures it on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The committed views are those of the release layout; make views writes them
[[rebuilt]]
committed = "views/cuillin_ical.lef"
built     = "$build/views/cuillin_ical.lef"

[[rebuilt]]
committed = "views/cuillin_ical_func_slow.lib"
built     = "$build/views/cuillin_ical_func_slow.lib"

[[rebuilt]]
committed = "views/cuillin_ical_func_fast.lib"
built     = "$build/views/cuillin_ical_func_fast.lib"

[[rebuilt]]
committed = "views/cuillin_ical_shift_slow.lib"
built     = "$build/views/cuillin_ical_shift_slow.lib"

[[rebuilt]]
committed = "views/cuillin_ical_shift_fast.lib"
built     = "$build/views/cuillin_ical_shift_fast.lib"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "power_mw"             # workload average at typical, release 1.2
max    = 16.0
