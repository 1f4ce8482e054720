# Receive partition sign-off, release 1.4 ECO
include = "signoff/fce_rx.limits.toml"
design = "eco/fce_rx_eco.json"

[files]
synth = "build/flow/results/asap7/fce_rx/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/fce_rx/eco/6_final.odb"
gds = "build/flow/results/asap7/fce_rx/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fce_rx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fce_rx/shift.sdc"]

# Port budgets from the top's floorplan. The spectrum, configuration and core
# reset inputs come from top registers at the partition's west edge, the
# sample-domain inputs from the top's west strip, and the receive outputs go
# to the port buffers in the top's east strip (3.3 ns of the top's budget plus
# 0.2 ns for the strip).
[[timing.port]]
name = ["core_rst_n", "core_restart_n", "spectrum_*", "config_*"]
input_ns = [0.040, 0.2]

[[timing.port]]
name = ["sample_rst_n", "sample_restart_n", "playout_strobe"]
input_ns = [0.015, 1.0]

[[timing.port]]
name = ["rx_*"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# kit macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_32x46"

# Macros of the top, whose RTL the bench reads around the partition. The kit
# ships no model of fakeram7_128x64 and regfile models with the wrong ports.
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco2/rtl/macro_models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco2/rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco2/rtl/macro_models/fakeregfile_32x46.v"]

# Partition bench, for inputs that the partition's ports allow and the top
# never gives: spectrum gaps inside a bin, one-cycle core restarts, and a
# sample reset alone after the FIFO has run empty in mid-block.
[[extra_bench]]
top = "tb_fce_rx"
files = ["tests/unit/partition/tb_fce_rx.sv"]
plusargs = ["+test=partition_gaps", "+test=partition_restart_pulse", "+test=partition_playout"]

# The bench with probes bound into the design, which the bench itself may
# not reach: each product reaches its port's accumulator at the model's
# latency, each partition's core_restart_n is low from the second core_clk
# edge after a reset pin falls, and no output FIFO is written while its
# write side is held clear. The files are the top's RTL around the
# partition, then the bench.
[[extra_bench]]
top = "fce_tb"
files = [
  "build/eco2/rtl/reset_synchronizer.sv",
  "build/eco2/rtl/sram_128x64.sv",
  "build/eco2/rtl/regfile_64x64.sv",
  "build/eco2/rtl/regfile_32x46.sv",
  "build/eco2/rtl/reset_control.sv",
  "build/eco2/rtl/sample_input.sv",
  "build/eco2/rtl/input_buffer.sv",
  "build/eco2/rtl/constant_rotator.sv",
  "build/eco2/rtl/carry_save_tree.sv",
  "build/eco2/rtl/complex_rotator.sv",
  "build/eco2/rtl/forward_delay_regfile.sv",
  "build/eco2/rtl/forward_delay_sp.sv",
  "build/eco2/rtl/fft_stage.sv",
  "build/eco2/rtl/fft_pipeline.sv",
  "build/eco2/rtl/packet_parser.sv",
  "build/eco2/rtl/config_distribution.sv",
  "build/eco2/rtl/spectrum_broadcast.sv",
  "build/eco2/rtl/fce_top.sv",
  "build/eco2/tb/fce_tb.sv",
  "build/eco2/tb/fce_probes.sv",
]
plusargs = ["+test=workload", "+test=reset_core", "+test=reset_sample", "+test=reset_playout"]

# output FIFO, core to sample domain
# Synthesis merges the top bit of the Gray write pointer into the binary
# pointer's, which is the same bit. The write side clears its pointers only
# while its synchroniser shows the read side's restart, which holds every
# reader of the synchronised pointer, so the clear is the one change of
# several bits.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.write_pointer[3]"]
reason = "the write pointer in Gray code, one bit changes at a time while the read side runs"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray"]
reason = "the read pointer in Gray code, one bit changes at a time while the write side writes"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*.word"]
reason = "FIFO words, loaded only by a write and read only after the synchronised write pointer has passed them"

# The read side's restart into the write side. The constraints' bound on
# sample-to-core paths covers it.
[[crossing]]
scheme = "synchroniser"
from = ["registered_sample_restart_n"]
reason = "the read side's restart, low for two sample periods or more, which clears the write side once seen"

# scan, stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after global placement"

# Registers that synthesis renamed, merged or moved, so that the final
# netlist has no register of the same name (run routed-1: 544 of them). The
# delay lines' flops are named by flat bit index (line_i[0][23] for the
# RTL's line_i[1][0]); the narrow rotator's table register comes after its
# twiddle table (twiddle_i, twiddle_q) where the RTL registers the index;
# equal bits of the Booth recoders and of the FIFO's binary and Gray read
# pointers are merged. The logic that they feed is judged by the random
# runs; equiv proves the final netlist against the synthesised one.
[[retimed]]
registers = [
  "u_inverse.u_d4.line_*",
  "u_inverse.u_d5.line_*",
  "u_inverse.u_narrow_rotator.index*",
  "u_inverse.u_narrow_rotator.u_multiplier.two_*",
  "u_inverse.u_narrow_rotator.u_multiplier.g_part*",
  "u_inverse.u_wide_rotator.u_multiplier.g_part*",
  "u_fifo.read_pointer*",
  "u_fifo.u_write_sync.data_in*",
]
reason = "synthesis names the delay lines by flat bit index, moves the narrow rotator's index register past its twiddle table and merges equal Booth-recoder and read-pointer bits"

# The partition has no reset synchroniser to bypass, so test mode reaches
# nothing inside it. The port keeps the partition's test pins equal to the
# top's.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reset synchroniser inside the partition; the pin matches the top's test controls"

# The ECO keeps release 1.2's placement, pins and outline. It replaces the
# eight gates in front of the entries' clock gates, each by the gate of its
# inputs without the restart; every other cell stays where it was. The
# check does not count fill cells, so those that the new cells displaced
# are not listed.
[frozen]
start = "build/flow/results/asap7/fce_rx/base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline"]
except = [
  "_3487_",
  "_3488_",
  "_3490_",
  "_3491_",
  "_3493_",
  "_3494_",
  "_3495_",
  "_3497_",
]
reason = "the entries' clock-gate enables lose the restart term: the AO21, OAI21 and OR2 gates that took it give way to AND2, NOR2 and a buffer"
