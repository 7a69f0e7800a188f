include = "signoff/fbrx.limits.toml"
name = "fbrx13"
design = "fbrx13/design.json"
patience = 3

[files]
synth = "build/flow13/results/ihp-sg13g2/fbrx/base/1_2_yosys.v"
odb = "build/flow13/results/ihp-sg13g2/fbrx/eco/6_final.odb"
gds = "build/flow13/results/ihp-sg13g2/fbrx/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1.3/fbrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1.3/fbrx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# scan ports carry no functional data; the func mode gives them a nominal budget so that every port is constrained
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_in_reset", "u_regs.cross_ack", "u_ring.cross_req"]
reason = "handshake request and acknowledge and the core reset flag, each through a two-flop fbrx_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_memory_reset.*"]
modes = ["func"]
reason = "the memory request is cleared at clk edges when this chain and the core's show both resets, as at power-up"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, asserted at once and released through fbrx_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cross_write", "u_ring.cross_address", "u_ring.cross_wdata"]
reason = "held request words, loaded only by a frame and stable while the request is high, copied by the core on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_status", "u_regs.cross_rdata"]
reason = "held response words, loaded only by an access and never by a reset, so they change only after the next request arrives; captured by the ring side on the synchronized acknowledge"

# The kit's extra DRC rule sets are left out, as a release of over 10,000 cells leaves them out; they take over an hour
# more at this size.
[decks]
extra_rules = false

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "the sample is 14-bit I and Q in 16-bit halves of TDATA, and the top two bits of each half are ignored by the interface specification"

# outline of release 1.1: die 3,794.88 x 948.78 um, core 3,759.36 x 910.98 um
[[goal]]
figure = "die_area_um2"
min = 3600506
max = 3600507

[[goal]]
figure = "core_area_um2"
min = 3424701
max = 3424702

# power in the workload at the typical corner, as for release 1.1
[[goal]]
figure = "power_mw"
max = 45
