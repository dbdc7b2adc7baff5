include = "signoff/vesoul_ltssm.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/vesoul_ltssm/1_synth.v"
odb = "build/vesoul_ltssm/6_final.odb"
gds = "build/vesoul_ltssm/6_final.gds"

[frozen]
start = "build/release_1_0/source/build/vesoul_ltssm/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "each release since 1.2 replaces releases 1.0 and 1.1 in the switch top unchanged, so its ports, pin shapes, pin order and outline stay those of the release 1.0 floorplan"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[extra_bench]]
top = "vesoul_gate_reset_tb"
files = ["tests/bench/vesoul_gate_reset_tb.sv"]
inc = ["tests/bench"]
timescale = "1ns/1ps"
plusargs = ["+first=MALFORMED_COUNT", "+first=LATENCY_MAX"]

[[extra_bench]]
top = "vesoul_axi_reset_tb"
files = ["tests/bench/vesoul_axi_reset_tb.sv"]
inc = ["tests/bench"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "vesoul_wheel_load_tb"
files = ["tests/bench/vesoul_wheel_load_tb.sv"]
inc = ["tests/bench"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "vesoul_short_reset_tb"
files = ["tests/bench/vesoul_short_reset_tb.sv"]
inc = ["tests/bench"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "vesoul_arm_run_tb"
files = ["tests/bench/vesoul_arm_run_tb.sv"]
inc = ["tests/bench"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "vesoul_timeout_run_tb"
files = ["tests/bench/vesoul_timeout_run_tb.sv"]
inc = ["tests/bench"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains by the layout flow"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# scan_in is held in functional operation and reaches no timed pin there
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, so the byte offset is not decoded"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_pcs_n"]
modes = ["func"]
reason = "each reset port enters only reset synchronizers, with asynchronous assertion and a two-stage release on their own clock; a synchronizer whose reset also reaches logic that it does not reset is followed by two or four flip-flops on the same clock, which synchronize the assertion too"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_pcs_n"]
modes = ["shift"]
reason = "in shift mode the same reset synchronizers run on clk_scan"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready"]
gated_by = ["fifo_pcs_rst_n"]
reason = "the end of the core reset sweep, into the clk_pcs side of both FIFOs through two flops, which the pcs copy of the FIFO reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["drop_count_gray"]
gated_by = ["u_core_reset_sync.g_hold.held", "u_core_reset_sync.g_hold.released"]
reason = "the Gray-coded DROP_COUNT from clk_pcs, two flops per bit on clk_core, cleared by the core reset, whose minimum-assertion flops take part in the clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.u_write_pointer_sync.gray_in", "u_rx_fifo.pop_pointer_gray", "u_rx_fifo.pop_pointer[7]", "u_tx_fifo.u_write_pointer_sync.gray_in", "u_tx_fifo.pop_pointer_gray", "u_tx_fifo.pop_pointer[7]"]
gated_by = ["core_ready_pcs", "core_ready", "fifo_pcs_rst_n", "fifo_core_rst_n", "u_core_reset_sync.g_hold.held", "u_core_reset_sync.g_hold.released"]
reason = "Gray pointers of the two-clock FIFOs, two flops per bit, cleared by the FIFO reset on each side and while the core sweeps; the top bit of a Gray count equals the binary one, which synthesis merges"

# release 1.2 goals, against release 1.1's sign-off figures (power_mw
# 94.15 and macro_power_mw 78.41 on the workload at TT, cell_area_um2
# 6119.4). The spare cells are left out of the area goal by the area that
# flow/spare_cells.tcl prints for them, tie cells included. Their leakage
# stays in the power goal, since sign-off reports no instance class apart.
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 14.17

[[goal]]
figure = "std_cell_area_without_spares_um2"
value = "cell_area_um2 - 57.7"
max = 5935.8
