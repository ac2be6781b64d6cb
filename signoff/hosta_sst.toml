include = ["signoff/hosta_sst.limits.toml", "signoff/hosta_sst.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/hosta_sst/synth.v"
odb = "build/hosta_sst/final/hosta_sst.odb"
gds = "build/hosta_sst/final/hosta_sst.gds"

[[mode]]
name = "func"
sdc = ["constraints/hosta_sst.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hosta_sst.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Scan shifts at 40 ns on both clocks, and the scan pins take 4 ns of it on
# each side. In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "s_axis_pix_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "m_axis_blob_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Clocks and resets come from the chip's own buffers.
[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"

# RESERVED RECORD BITS
[[allow]]
what = "constant_output"
names = ["m_axis_blob_tdata[9]", "m_axis_blob_tdata[10]", "m_axis_blob_tdata[11]", "m_axis_blob_tdata[12]",
         "m_axis_blob_tdata[13]", "m_axis_blob_tdata[14]", "m_axis_blob_tdata[15]",
         "m_axis_blob_tdata[91]", "m_axis_blob_tdata[92]", "m_axis_blob_tdata[93]", "m_axis_blob_tdata[94]",
         "m_axis_blob_tdata[95]", "m_axis_blob_tdata[112]", "m_axis_blob_tdata[113]", "m_axis_blob_tdata[114]",
         "m_axis_blob_tdata[115]", "m_axis_blob_tdata[116]", "m_axis_blob_tdata[117]", "m_axis_blob_tdata[118]",
         "m_axis_blob_tdata[119]", "m_axis_blob_tdata[120]", "m_axis_blob_tdata[121]", "m_axis_blob_tdata[122]",
         "m_axis_blob_tdata[123]", "m_axis_blob_tdata[124]", "m_axis_blob_tdata[125]", "m_axis_blob_tdata[126]"]
reason = "reserved bits of the blob and trailer records, sent as zero"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.core_request_reg", "u_regs.core_acknowledge_reg"]
reason = "request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.core_address[*]_reg", "u_cfg_port.core_write_reg", "u_cfg_port.core_write_data[*]_reg"]
reason = "address, write flag and data held in clk_cfg from the request until the acknowledge, used in clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data[*]_reg"]
reason = "read data held in clk_core from the access until the next request, taken in clk_cfg only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizers of clk_core and of clk_cfg (the latter clears the register port's acknowledge synchronizer)"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer of clk_cfg"

# SCAN
# The RTL has the scan ports with the outputs tied low. Scan flops and chains
# are made in the layout flow, so they are compared with scan held off.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out", "scan_cfg_in", "scan_cfg_out"]
stage = "layout"
reason = "every flop is scan-replaced before the power grid and stitched by location after global placement"
