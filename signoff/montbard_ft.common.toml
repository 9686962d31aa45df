# PORTS
# The specification's port budgets stand in the limits; these cover the ports that they leave out, as the
# constraints time them.
[[timing.port]]
name = "req_ready"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.45]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "bist"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "bist"]
output_pct = [0.0, 40.0]
load_ff = 4

[[timing.port]]
name = "clk"
modes = ["func", "capture", "bist"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "capture", "bist"]
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added on the placed database"

# POWER
# The workload run is the peak case. The feed points are the package bumps on a 50 um grid, VDD and VSS in a
# checkerboard. Each bump's pad is taken as a 20 um square that feeds every M9 strap of its net under it, over
# the pad's length (scripts/bump_sources.py on the final DEF).
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
    ["M9", 33.510, 16.000], ["M9", 33.510, 18.000], ["M9", 33.510, 20.000], ["M9", 33.510, 22.000], ["M9", 33.510, 24.000], ["M9", 33.510, 26.000], ["M9", 33.510, 28.000], ["M9", 33.510, 30.000], ["M9", 33.510, 32.000], ["M9", 33.510, 34.000], ["M9", 25.510, 16.000], ["M9", 25.510, 18.000], ["M9", 25.510, 20.000], ["M9", 25.510, 22.000], ["M9", 25.510, 24.000], ["M9", 25.510, 26.000], ["M9", 25.510, 28.000], ["M9", 25.510, 30.000], ["M9", 25.510, 32.000], ["M9", 25.510, 34.000], ["M9", 17.510, 16.000], ["M9", 17.510, 18.000], ["M9", 17.510, 20.000], ["M9", 17.510, 22.000], ["M9", 17.510, 24.000], ["M9", 17.510, 26.000], ["M9", 17.510, 28.000], ["M9", 17.510, 30.000], ["M9", 17.510, 32.000], ["M9", 17.510, 34.000],
    ["M9", 33.510, 116.000], ["M9", 33.510, 118.000], ["M9", 33.510, 120.000], ["M9", 33.510, 122.000], ["M9", 33.510, 124.000], ["M9", 33.510, 126.000], ["M9", 33.510, 128.000], ["M9", 33.510, 130.000], ["M9", 33.510, 132.000], ["M9", 33.510, 134.000], ["M9", 25.510, 116.000], ["M9", 25.510, 118.000], ["M9", 25.510, 120.000], ["M9", 25.510, 122.000], ["M9", 25.510, 124.000], ["M9", 25.510, 126.000], ["M9", 25.510, 128.000], ["M9", 25.510, 130.000], ["M9", 25.510, 132.000], ["M9", 25.510, 134.000], ["M9", 17.510, 116.000], ["M9", 17.510, 118.000], ["M9", 17.510, 120.000], ["M9", 17.510, 122.000], ["M9", 17.510, 124.000], ["M9", 17.510, 126.000], ["M9", 17.510, 128.000], ["M9", 17.510, 130.000], ["M9", 17.510, 132.000], ["M9", 17.510, 134.000],
    ["M9", 81.510, 66.000], ["M9", 81.510, 68.000], ["M9", 81.510, 70.000], ["M9", 81.510, 72.000], ["M9", 81.510, 74.000], ["M9", 81.510, 76.000], ["M9", 81.510, 78.000], ["M9", 81.510, 80.000], ["M9", 81.510, 82.000], ["M9", 81.510, 84.000], ["M9", 73.510, 66.000], ["M9", 73.510, 68.000], ["M9", 73.510, 70.000], ["M9", 73.510, 72.000], ["M9", 73.510, 74.000], ["M9", 73.510, 76.000], ["M9", 73.510, 78.000], ["M9", 73.510, 80.000], ["M9", 73.510, 82.000], ["M9", 73.510, 84.000], ["M9", 65.510, 66.000], ["M9", 65.510, 68.000], ["M9", 65.510, 70.000], ["M9", 65.510, 72.000], ["M9", 65.510, 74.000], ["M9", 65.510, 76.000], ["M9", 65.510, 78.000], ["M9", 65.510, 80.000], ["M9", 65.510, 82.000], ["M9", 65.510, 84.000],
    ["M9", 129.510, 16.000], ["M9", 129.510, 18.000], ["M9", 129.510, 20.000], ["M9", 129.510, 22.000], ["M9", 129.510, 24.000], ["M9", 129.510, 26.000], ["M9", 129.510, 28.000], ["M9", 129.510, 30.000], ["M9", 129.510, 32.000], ["M9", 129.510, 34.000], ["M9", 121.510, 16.000], ["M9", 121.510, 18.000], ["M9", 121.510, 20.000], ["M9", 121.510, 22.000], ["M9", 121.510, 24.000], ["M9", 121.510, 26.000], ["M9", 121.510, 28.000], ["M9", 121.510, 30.000], ["M9", 121.510, 32.000], ["M9", 121.510, 34.000],
    ["M9", 129.510, 116.000], ["M9", 129.510, 118.000], ["M9", 129.510, 120.000], ["M9", 129.510, 122.000], ["M9", 129.510, 124.000], ["M9", 129.510, 126.000], ["M9", 129.510, 128.000], ["M9", 129.510, 130.000], ["M9", 129.510, 132.000], ["M9", 129.510, 134.000], ["M9", 121.510, 116.000], ["M9", 121.510, 118.000], ["M9", 121.510, 120.000], ["M9", 121.510, 122.000], ["M9", 121.510, 124.000], ["M9", 121.510, 126.000], ["M9", 121.510, 128.000], ["M9", 121.510, 130.000], ["M9", 121.510, 132.000], ["M9", 121.510, 134.000],
    ["M9", 177.510, 66.000], ["M9", 177.510, 68.000], ["M9", 177.510, 70.000], ["M9", 177.510, 72.000], ["M9", 177.510, 74.000], ["M9", 177.510, 76.000], ["M9", 177.510, 78.000], ["M9", 177.510, 80.000], ["M9", 177.510, 82.000], ["M9", 177.510, 84.000], ["M9", 169.510, 66.000], ["M9", 169.510, 68.000], ["M9", 169.510, 70.000], ["M9", 169.510, 72.000], ["M9", 169.510, 74.000], ["M9", 169.510, 76.000], ["M9", 169.510, 78.000], ["M9", 169.510, 80.000], ["M9", 169.510, 82.000], ["M9", 169.510, 84.000],
    ["M9", 233.510, 16.000], ["M9", 233.510, 18.000], ["M9", 233.510, 20.000], ["M9", 233.510, 22.000], ["M9", 233.510, 24.000], ["M9", 233.510, 26.000], ["M9", 233.510, 28.000], ["M9", 233.510, 30.000], ["M9", 233.510, 32.000], ["M9", 233.510, 34.000], ["M9", 225.510, 16.000], ["M9", 225.510, 18.000], ["M9", 225.510, 20.000], ["M9", 225.510, 22.000], ["M9", 225.510, 24.000], ["M9", 225.510, 26.000], ["M9", 225.510, 28.000], ["M9", 225.510, 30.000], ["M9", 225.510, 32.000], ["M9", 225.510, 34.000], ["M9", 217.510, 16.000], ["M9", 217.510, 18.000], ["M9", 217.510, 20.000], ["M9", 217.510, 22.000], ["M9", 217.510, 24.000], ["M9", 217.510, 26.000], ["M9", 217.510, 28.000], ["M9", 217.510, 30.000], ["M9", 217.510, 32.000], ["M9", 217.510, 34.000],
    ["M9", 233.510, 116.000], ["M9", 233.510, 118.000], ["M9", 233.510, 120.000], ["M9", 233.510, 122.000], ["M9", 233.510, 124.000], ["M9", 233.510, 126.000], ["M9", 233.510, 128.000], ["M9", 233.510, 130.000], ["M9", 233.510, 132.000], ["M9", 233.510, 134.000], ["M9", 225.510, 116.000], ["M9", 225.510, 118.000], ["M9", 225.510, 120.000], ["M9", 225.510, 122.000], ["M9", 225.510, 124.000], ["M9", 225.510, 126.000], ["M9", 225.510, 128.000], ["M9", 225.510, 130.000], ["M9", 225.510, 132.000], ["M9", 225.510, 134.000], ["M9", 217.510, 116.000], ["M9", 217.510, 118.000], ["M9", 217.510, 120.000], ["M9", 217.510, 122.000], ["M9", 217.510, 124.000], ["M9", 217.510, 126.000], ["M9", 217.510, 128.000], ["M9", 217.510, 130.000], ["M9", 217.510, 132.000], ["M9", 217.510, 134.000],
]
sources.VSS = [
    ["M9", 29.510, 66.000], ["M9", 29.510, 68.000], ["M9", 29.510, 70.000], ["M9", 29.510, 72.000], ["M9", 29.510, 74.000], ["M9", 29.510, 76.000], ["M9", 29.510, 78.000], ["M9", 29.510, 80.000], ["M9", 29.510, 82.000], ["M9", 29.510, 84.000], ["M9", 21.510, 66.000], ["M9", 21.510, 68.000], ["M9", 21.510, 70.000], ["M9", 21.510, 72.000], ["M9", 21.510, 74.000], ["M9", 21.510, 76.000], ["M9", 21.510, 78.000], ["M9", 21.510, 80.000], ["M9", 21.510, 82.000], ["M9", 21.510, 84.000],
    ["M9", 77.510, 16.000], ["M9", 77.510, 18.000], ["M9", 77.510, 20.000], ["M9", 77.510, 22.000], ["M9", 77.510, 24.000], ["M9", 77.510, 26.000], ["M9", 77.510, 28.000], ["M9", 77.510, 30.000], ["M9", 77.510, 32.000], ["M9", 77.510, 34.000], ["M9", 69.510, 16.000], ["M9", 69.510, 18.000], ["M9", 69.510, 20.000], ["M9", 69.510, 22.000], ["M9", 69.510, 24.000], ["M9", 69.510, 26.000], ["M9", 69.510, 28.000], ["M9", 69.510, 30.000], ["M9", 69.510, 32.000], ["M9", 69.510, 34.000],
    ["M9", 77.510, 116.000], ["M9", 77.510, 118.000], ["M9", 77.510, 120.000], ["M9", 77.510, 122.000], ["M9", 77.510, 124.000], ["M9", 77.510, 126.000], ["M9", 77.510, 128.000], ["M9", 77.510, 130.000], ["M9", 77.510, 132.000], ["M9", 77.510, 134.000], ["M9", 69.510, 116.000], ["M9", 69.510, 118.000], ["M9", 69.510, 120.000], ["M9", 69.510, 122.000], ["M9", 69.510, 124.000], ["M9", 69.510, 126.000], ["M9", 69.510, 128.000], ["M9", 69.510, 130.000], ["M9", 69.510, 132.000], ["M9", 69.510, 134.000],
    ["M9", 133.510, 66.000], ["M9", 133.510, 68.000], ["M9", 133.510, 70.000], ["M9", 133.510, 72.000], ["M9", 133.510, 74.000], ["M9", 133.510, 76.000], ["M9", 133.510, 78.000], ["M9", 133.510, 80.000], ["M9", 133.510, 82.000], ["M9", 133.510, 84.000], ["M9", 125.510, 66.000], ["M9", 125.510, 68.000], ["M9", 125.510, 70.000], ["M9", 125.510, 72.000], ["M9", 125.510, 74.000], ["M9", 125.510, 76.000], ["M9", 125.510, 78.000], ["M9", 125.510, 80.000], ["M9", 125.510, 82.000], ["M9", 125.510, 84.000], ["M9", 117.510, 66.000], ["M9", 117.510, 68.000], ["M9", 117.510, 70.000], ["M9", 117.510, 72.000], ["M9", 117.510, 74.000], ["M9", 117.510, 76.000], ["M9", 117.510, 78.000], ["M9", 117.510, 80.000], ["M9", 117.510, 82.000], ["M9", 117.510, 84.000],
    ["M9", 181.510, 16.000], ["M9", 181.510, 18.000], ["M9", 181.510, 20.000], ["M9", 181.510, 22.000], ["M9", 181.510, 24.000], ["M9", 181.510, 26.000], ["M9", 181.510, 28.000], ["M9", 181.510, 30.000], ["M9", 181.510, 32.000], ["M9", 181.510, 34.000], ["M9", 173.510, 16.000], ["M9", 173.510, 18.000], ["M9", 173.510, 20.000], ["M9", 173.510, 22.000], ["M9", 173.510, 24.000], ["M9", 173.510, 26.000], ["M9", 173.510, 28.000], ["M9", 173.510, 30.000], ["M9", 173.510, 32.000], ["M9", 173.510, 34.000], ["M9", 165.510, 16.000], ["M9", 165.510, 18.000], ["M9", 165.510, 20.000], ["M9", 165.510, 22.000], ["M9", 165.510, 24.000], ["M9", 165.510, 26.000], ["M9", 165.510, 28.000], ["M9", 165.510, 30.000], ["M9", 165.510, 32.000], ["M9", 165.510, 34.000],
    ["M9", 181.510, 116.000], ["M9", 181.510, 118.000], ["M9", 181.510, 120.000], ["M9", 181.510, 122.000], ["M9", 181.510, 124.000], ["M9", 181.510, 126.000], ["M9", 181.510, 128.000], ["M9", 181.510, 130.000], ["M9", 181.510, 132.000], ["M9", 181.510, 134.000], ["M9", 173.510, 116.000], ["M9", 173.510, 118.000], ["M9", 173.510, 120.000], ["M9", 173.510, 122.000], ["M9", 173.510, 124.000], ["M9", 173.510, 126.000], ["M9", 173.510, 128.000], ["M9", 173.510, 130.000], ["M9", 173.510, 132.000], ["M9", 173.510, 134.000], ["M9", 165.510, 116.000], ["M9", 165.510, 118.000], ["M9", 165.510, 120.000], ["M9", 165.510, 122.000], ["M9", 165.510, 124.000], ["M9", 165.510, 126.000], ["M9", 165.510, 128.000], ["M9", 165.510, 130.000], ["M9", 165.510, 132.000], ["M9", 165.510, 134.000],
    ["M9", 229.510, 66.000], ["M9", 229.510, 68.000], ["M9", 229.510, 70.000], ["M9", 229.510, 72.000], ["M9", 229.510, 74.000], ["M9", 229.510, 76.000], ["M9", 229.510, 78.000], ["M9", 229.510, 80.000], ["M9", 229.510, 82.000], ["M9", 229.510, 84.000], ["M9", 221.510, 66.000], ["M9", 221.510, 68.000], ["M9", 221.510, 70.000], ["M9", 221.510, 72.000], ["M9", 221.510, 74.000], ["M9", 221.510, 76.000], ["M9", 221.510, 78.000], ["M9", 221.510, 80.000], ["M9", 221.510, 82.000], ["M9", 221.510, 84.000],
]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.rst"]
to = ["u_apb_if.u_core_rst_sync.meta"]
reason = "the core reset seen by the APB side"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.cmd_req"]
to = ["u_apb_core.u_req_sync.meta"]
reason = "APB command request level"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.cmd_addr", "u_apb_if.cmd_wdata", "u_apb_if.cmd_write"]
reason = "command held stable while the request is high, taken after the request's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core.cmd_ack"]
to = ["u_apb_if.u_ack_sync.meta"]
reason = "APB command acknowledge level"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.cmd_rdata", "u_apb_core.cmd_err"]
reason = "read data and error held stable while the acknowledge is high, taken after its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_level", "u_tap.scan_update_level"]
to = ["u_bist_event.u_level_sync.meta", "u_scan_event.u_level_sync.meta"]
reason = "TAP update levels into the core's event synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_tap.scan_req_hold_tck", "u_tap.scan_cg_force_tck"]
reason = "SCAN_CTRL bits held in TCK flops, loaded into the core on the synchronized update event"

[[crossing]]
scheme = "synchroniser"
from = ["u_maint.*", "bist_running_q"]
to = ["u_tap.u_status_sync.meta"]
reason = "BIST status into the TAP's status synchronizer"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock domains"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-addressed, so the byte offset within a word is ignored"
