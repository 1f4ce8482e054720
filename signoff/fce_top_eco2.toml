# Caminha-FCE top-level sign-off, release 1.4: release 1.3's ECO'd top with
# the ECO'd partition
include = ["signoff/fce_top.limits.toml", "flow/fce_top/power_sources.toml"]
# The bench runs multicast in place of packets, because a bench may have no
# more than twelve runs. The multicast case repeats the packets case edge for
# edge before its own packets. It runs reset_playout in place of
# reset_pulse for the same reason: reset_playout repeats reset_pulse's
# events before its own pulses.
design = "eco/fce_top_eco2.json"

[files]
synth = "build/flow/results/asap7/fce_top/eco2/1_2_yosys.v"
odb = "build/flow/results/asap7/fce_top/eco2/6_final.odb"
gds = "build/flow/results/asap7/fce_top/eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fce_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fce_top/shift.sdc"]

# receive partition, hardened in its own run: the ECO'd partition, signed off
# by signoff/fce_rx_eco.toml. The top's database was placed and routed with
# release 1.2's abstract of the partition, so that abstract stands here. The
# ECO'd partition's abstract has the same pins; its obstructions over the
# whole block, on the threshold-voltage layers and M1 to M6, start at
# y = 0.037 um in place of 0.031 um, so release 1.2's cover them.
[[macro]]
name = "fce_rx"
lef = "build/flow/results/asap7/fce_rx/base/fce_rx.lef"
gds = "build/flow/results/asap7/fce_rx/eco/6_final.gds"
lib = { slow = "build/flow/results/asap7/fce_rx/eco/fce_rx_slow.lib", typical = "build/flow/results/asap7/fce_rx/eco/fce_rx_typical.lib", fast = "build/flow/results/asap7/fce_rx/eco/fce_rx_fast.lib" }
report = "build/signoff/fce_rx_eco/report.json"

# Kit macros. The kit ships no model of fakeram7_128x64 and regfile models
# with the wrong ports, so those three take the project's own.
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco2/rtl/macro_models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco2/rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco2/rtl/macro_models/fakeregfile_32x46.v"]

# kit macros inside the partition
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_32x46"

# reset pins, synchronised into both domains
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sample_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each released through two flops in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "sample_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronisers, so the tester drives the resets directly"

# Scan data into the partitions. The functional constraints leave out the
# setup check on scan_in, so sign-off takes these pins as asynchronous there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_rx*.scan_in"]
modes = ["func"]
reason = "scan data, taken by the partitions' scan flops only with scan_en high; functional mode holds scan_en low, so no register samples it"

# transmit samples, sample to core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_input.toggle"]
reason = "toggles once per held sample"

[[crossing]]
scheme = "qualified"
from = ["u_sample_input.holding_data", "u_sample_input.holding_first"]
reason = "held for a whole sample time and captured on the synchronised toggle"

# sample-domain restart into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.sample_restart_register"]
reason = "level that holds the core in restart until the sample side has left it"

# scan, stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the top's two chains after global placement"

# The top's bench with probes bound into the design, which the bench itself
# may not reach: every product reaches its port's accumulator at the model's
# latency, each stream's input buffer macro is written at most once in two
# sample times, and each partition's core_restart_n is low from the second
# core_clk edge after a reset pin falls.
[[extra_bench]]
top = "fce_tb"
files = ["build/eco2/tb/fce_tb.sv", "build/eco2/tb/fce_probes.sv"]
plusargs = ["+test=workload", "+test=reset_core", "+test=reset_sample", "+test=reset_playout"]

# coverage exclusions
[[coverage.exclude]]
module = "carry_save_tree"
text = [
  "function automatic int target",
  "function automatic counts_t plan",
  "for (int column = 0; column < WIDTH; column++) begin",
  "tallest = (get(heights, column) > tallest)",
  "while (result * 3 / 2 < tallest)",
  "if (excess > 0)",
  "full = (excess / 2 < height / 3)",
  "if (excess - 2 * full >= 1 && height - 3 * full >= 2)",
  "result[column*COUNT_BITS+:COUNT_BITS] = COUNT_BITS'(",
  "for (int l = 0; l < level; l++)",
]
reason = "constant functions that plan the adder tree at elaboration, which no input reaches (the tree itself is continuous assignments)"

# Release 1.4 changes no cell of the top: its database is release 1.3's
# ECO'd one, copied, so the table is release 1.3's, against release 1.2's
# top. The ECO kept release 1.2's placement, pins and outline. It retires the
# four gates of the unicast decode that the multicast decode replaces; every
# other cell stays where it was. The check does not count fill cells, so the
# 32 that the new cells displaced are not listed.
[frozen]
start = "build/flow/results/asap7/fce_top/base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline"]
except = [
  "u_packet_parser/_548_",
  "u_packet_parser/_552_",
  "u_packet_parser/_550_",
  "u_packet_parser/_662_",
]
reason = "the multicast write retires the old header decode (_548_, _552_) and the port load gates of the two reused flops (_550_, _662_); release 1.4 changes no cell of the top"
