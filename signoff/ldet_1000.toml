# ldet sign-off configuration, 1,000 MHz grade: the same layout as the 900 MHz grade
include = "signoff/ldet_1000.limits.toml"
design = "design_1000.json"
patience = 3

[files]
synth = "build/synth/ldet.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# functional mode: scan held off
[[mode]]
name = "func"
sdc = ["constraints/ldet_1000_func.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/ldet_shift.sdc"]

# The same testbench with the clock-gate monitor, the read-buffer checker and the level-gate
# checker bound into the design, which the main bench must not do. The checkers bind only to the
# RTL, so these runs leave out +rtl_checks, which would require them of every netlist.
[[extra_bench]]
top = "ldet_tb"
files = ["model/ldet_model_pkg.sv", "tb/ldet_tb_pkg.sv", "tb/ldet_gate_monitor.sv", "tb/ldet_buffer_check.sv",
         "tb/ldet_levels_check.sv", "tb/ldet_bench.sv", "tb/ldet_tb.sv"]
plusargs = ["+test=apb +seed=9", "+test=resets +seed=6", "+test=levels +seed=14"]

# hand-off views: the committed copies equal those of the layout just built
[[rebuilt]]
committed = "views/ldet.lef"
built = "build/handoff/ldet.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "views/ldet_1000_func.sdc"
built = "build/handoff/ldet_1000_func.sdc"

[[rebuilt]]
committed = "views/ldet_shift.sdc"
built = "build/handoff/ldet_shift.sdc"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# scan chains and their ports come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# Scan ports in functional mode: held by case analysis or unused, budgeted at a fifth of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Every port in shift mode, at the functional sample and decision budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

# Drivers and loads at the block edge
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# APB3 transfers are decoded at the end of the setup phase, so PENABLE carries no information,
# and registers are word-aligned.
[[allow]]
what = "unread_input"
names = ["apb_enable", "apb_addr[0]", "apb_addr[1]"]
reason = "the slave decodes when apb_sel is high and apb_ready low, and ignores the byte offset"

# Crossings between pclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config.request", "u_config.acknowledge"]
reason = "four-phase level-transfer handshake, each direction through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.reset_n_registered"]
reason = "core reset status into the pclk status synchronizer; DROPPED is constant with four engines"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.reset_n_registered"]
reason = "APB side's reset into the core's two-flop synchronizer, which holds off the request after a core reset inside an APB reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.shadow_levels"]
to = ["u_config.levels"]
reason = "shadow levels hold still while the request is raised; the copy is enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.shadow_scale"]
to = ["u_config.scale"]
reason = "the SCALE shadow holds still while the request is raised (an APB reset clears it only once the request has fallen), and the core copies it at the enable of the levels"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.switch_window"]
to = ["u_config.switch_index"]
reason = "the switch window holds from one switch to the next; SWITCH loads it only under the synchronized acknowledge"

# Reset pins, through their synchronizers; test modes reset from the pins directly
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized into its own clock domain"

# Coverage exclusions
# Flipping one written bit changes at most four branch metrics of at most 31 each, so the two
# minima of an LLR differ by at most 124 and the saturation never acts. Table entry 63 is not
# excluded, because scales 1 and 2 reach it.
[[coverage.exclude]]
module = "ldet_llr"
text = ["if ($signed(spread) > 11'sd127) begin", "end else if ($signed(spread) < -11'sd127) begin"]
reason = "the LLR magnitude is at most 124, four branch metrics of 31, so neither saturation arm is reachable"

# Standard-cell power on the sustained workload: sign-off's power less the SRAMs' model and
# their fixed drop-analysis power, the part that the design controls
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.2
