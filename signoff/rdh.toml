include = ["signoff/rdh.limits.toml", "signoff/rdh.sources.toml"]
design = "design.json"
patience = 4

# the database under judgement: the final one, or an earlier stage while working
[vars]
stage = "6_final"

[files]
synth = "build/rdh/1_synth.v"
odb = "build/rdh/$stage.odb"
gds = "build/rdh/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Spread traffic with the banks releasing together, at totals of 16 and 4: the
# run fails below four flits per cycle, so a mutant that only lowers that rate
# is caught (the main bench reports the rate as a figure).
[[extra_bench]]
top = "rdh_spread_tb"
files = ["tests/rdh_spread_tb.sv"]
plusargs = ["+total=16", "+total=4 +seed=2"]

# Each tree's lead port alternates reductions of the stream total and of 4,
# and the other three ports send one of 4 each as a long one ends. The run
# fails below four flits per cycle.
[[extra_bench]]
top = "rdh_stream_tb"
files = ["tests/rdh_stream_tb.sv"]
plusargs = ["+stream=8", "+stream=6 +seed=2", "+stream=12 +seed=3"]

[[mode]]
name = "func"
sdc = ["constraints/rdh_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdh_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after global placement"

[power]
workload = "test=workload"
mode = "func"

# The scan ports carry no functional traffic, so in func they keep the shift
# budget of 40% of their clock's period, as the specification sets for scan.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# the register map has no writable bit above 15
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a writable bit above bit 15, so the upper half of the write data is ignored"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "the core reset input enters its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage1"]
modes = ["func"]
reason = "the configuration reset input enters its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snap_req", "u_regs.clear_req", "u_regs.port_enable", "u_core_status.snap_ack", "u_core_status.clear_ack", "u_core_reset.rst"]
reason = "four-phase request and acknowledge levels, the port enables and the core-in-reset flag, each through a two-flop rdh_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core_status.snap_flits", "u_core_status.snap_results", "u_core_status.snap_open_reg", "u_core_status.snap_bits_reg", "u_core_status.snap_tag_reg"]
to = ["u_regs.cfg_rdata"]
reason = "the snapshot is held in the core while snap_ack is high, and the register block selects it only after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.clear_mask"]
to = ["u_core_status.clear_mask_reg"]
reason = "the clear mask is held in the configuration domain while clear_req is high, and the core loads it through a clock gate enabled by the synchronized request"
# hand-off views, committed under views/ and compared with each new build
[[rebuilt]]
built = "build/rdh/views/rdh.lef"
committed = "views/rdh.lef"

[[rebuilt]]
built = "build/rdh/views/rdh_SS.lib"
committed = "views/rdh_SS.lib"

[[rebuilt]]
built = "build/rdh/views/rdh_FF.lib"
committed = "views/rdh_FF.lib"

