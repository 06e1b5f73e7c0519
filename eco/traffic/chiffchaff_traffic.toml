# Release 1.3: release 1.2's layout with the status read's traffic counters, as a functional ECO
include = "signoff/chiffchaff_traffic.limits.toml"
design = "eco/traffic/design.json"

# The exception audit traces each of the 3,028 ports alone, before and after the exceptions, at
# 75,000 cells: one mode took close to three hours beside other runs, against the default hour
patience = 4

# The ECO's build folder, and that of release 1.2's layout, which it starts from
[vars]
flow = "build/traffic/flow"
start = "build/flow"

[files]
synth = "$flow/synth/chiffchaff.v"
def = "$flow/final/chiffchaff.def"
gds = "$flow/final/chiffchaff.gds"

[[mode]]
name = "func"
sdc = ["constraints/chiffchaff_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chiffchaff_shift.sdc"]

# Kit macros with our own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["fill_addr[0]", "fill_addr[1]", "fill_addr[2]", "fill_addr[3]", "fill_addr[4]", "fill_addr[5]", "wt_addr[0]", "wt_addr[1]", "fill_tag[7]"]
reason = "a fill reads a whole 64-byte check line and a write-through one 32-bit check word, so their low address bits are 0; fill_tag bit 7 marks a check line and is always 1"

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "a request names a 64-byte data line, so the byte offset in req_addr[5:0] is ignored"

# Clock-domain crossings of the read ports (rclk_a, rclk_b into core_clk)
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rclk_a_rst_n", "rclk_b_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous; each clock takes them through a two-flop reset synchronizer and uses them synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_read_port_a.write_code", "u_read_port_b.write_code"]
modes = ["func"]
reason = "FIFO write pointer in a one-bit-per-step code, two flops in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_read_port_a.u_write_reset.held", "u_read_port_b.u_write_reset.held"]
modes = ["func"]
reason = "the port's reset as the rclk side sees it, taken into core_clk through a second reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_read_port_a.g_word[*].word", "u_read_port_b.g_word[*].word"]
modes = ["func"]
reason = "FIFO words, read only at a read pointer behind the synchronized write pointer, at least two core_clk edges after the word was written"

# Release 1.3's hand-off views, as make traffic-keep-views copies them
[[rebuilt]]
committed = "eco/traffic/views/chiffchaff.lef"
built = "$flow/views/chiffchaff.lef"

[[rebuilt]]
committed = "eco/traffic/views/chiffchaff_*.lib.gz"
built = "$flow/views/chiffchaff_*.lib.gz"

# What the ECO keeps of release 1.2's layout
[frozen]
start = "$start/final/chiffchaff.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the cells of the decoder register's old input logic for reply bits 144 to 175, which the new cones leave without loads, and its 32 counter flops are new sinks of the core_clk tree (scripts/eco_cones.py and the changes table of make traffic-eco list both)"
except = [
    # logic cells left without loads
    "_065110_", "_065111_", "_065112_", "_065113_", "_065114_", "_065115_",
    "_065116_", "_065117_", "_065118_", "_065119_", "_065120_", "_065121_",
    "_065122_", "_065123_", "_065124_", "_065125_", "_065126_", "_065127_",
    "_065128_", "_065129_", "_065130_", "_065131_", "_065132_", "_065133_",
    "_065134_", "_065135_", "_065136_", "_065137_", "_065138_", "_065139_",
    "_065140_", "_065141_", "_065142_", "_065143_", "_065144_", "_065145_",
    "_065146_", "_065147_", "_065148_", "_065149_", "_065150_", "_065151_",
    "_065152_", "_065153_", "_065154_", "_065155_", "_065156_", "_065157_",
    "_065158_", "_065159_", "_065160_", "_065161_", "_065162_", "_065163_",
    "_065164_", "_065165_", "_065166_", "_065167_", "_065168_", "_065169_",
    "_065170_", "_065171_", "_065172_", "_065173_",
    # counter flops on core_clk leaves
    "u_config.fill_requests[0]$_DFF_P_", "u_config.fill_requests[10]$_DFF_P_", "u_config.fill_requests[11]$_DFF_P_", "u_config.fill_requests[12]$_DFF_P_",
    "u_config.fill_requests[13]$_DFF_P_", "u_config.fill_requests[14]$_DFF_P_", "u_config.fill_requests[15]$_DFF_P_", "u_config.fill_requests[1]$_DFF_P_",
    "u_config.fill_requests[2]$_DFF_P_", "u_config.fill_requests[3]$_DFF_P_", "u_config.fill_requests[4]$_DFF_P_", "u_config.fill_requests[5]$_DFF_P_",
    "u_config.fill_requests[6]$_DFF_P_", "u_config.fill_requests[7]$_DFF_P_", "u_config.fill_requests[8]$_DFF_P_", "u_config.fill_requests[9]$_DFF_P_",
    "u_config.write_throughs[0]$_DFF_P_", "u_config.write_throughs[10]$_DFF_P_", "u_config.write_throughs[11]$_DFF_P_", "u_config.write_throughs[12]$_DFF_P_",
    "u_config.write_throughs[13]$_DFF_P_", "u_config.write_throughs[14]$_DFF_P_", "u_config.write_throughs[15]$_DFF_P_", "u_config.write_throughs[1]$_DFF_P_",
    "u_config.write_throughs[2]$_DFF_P_", "u_config.write_throughs[3]$_DFF_P_", "u_config.write_throughs[4]$_DFF_P_", "u_config.write_throughs[5]$_DFF_P_",
    "u_config.write_throughs[6]$_DFF_P_", "u_config.write_throughs[7]$_DFF_P_", "u_config.write_throughs[8]$_DFF_P_", "u_config.write_throughs[9]$_DFF_P_",
]
