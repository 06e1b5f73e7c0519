include = "signoff/chiffchaff.limits.toml"
design = "design.json"

# The exception audit traces each of the 3,028 ports alone, before and after the exceptions, at
# 75,000 cells: one mode took close to three hours beside other runs, against the default hour
patience = 4

# The layout's build folder; a trial layout elsewhere is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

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

# Hand-off views kept in the repository, as make keep-views copies them
[[rebuilt]]
committed = "views/chiffchaff.lef"
built = "build/flow/views/chiffchaff.lef"

[[rebuilt]]
committed = "views/chiffchaff_*.lib.gz"
built = "build/flow/views/chiffchaff_*.lib.gz"
