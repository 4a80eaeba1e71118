include = "signoff/coyote_txs.limits.toml"
design = "design.json"

[files]
synth = "build/coyote_txs/synth.v"
def = "build/coyote_txs/final.def"
gds = "build/coyote_txs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/coyote_txs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coyote_txs_shift.sdc"]

# The kit's model ORs written data into a word, so every simulation takes the project's own.
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout swaps every flop for its scan twin after the floorplan and stitches the chains after the first placement, so only the final netlist has them; the RTL ties the scan outputs low."

# Reserved input bits
[[allow]]
what = "unread_input"
names = [
    "db_data[8]", "db_data[9]", "db_data[10]", "db_data[11]", "db_data[12]", "db_data[13]",
    "db_data[14]", "db_data[15]", "db_data[32]", "db_data[33]", "db_data[34]", "db_data[35]",
    "db_data[36]", "db_data[37]", "db_data[38]", "db_data[39]", "db_data[40]", "db_data[41]",
    "db_data[42]", "db_data[43]", "db_data[44]", "db_data[45]", "db_data[46]", "db_data[47]",
    "db_data[48]", "db_data[49]", "db_data[50]", "db_data[51]", "db_data[52]", "db_data[53]",
    "db_data[54]", "db_data[55]", "db_data[56]", "db_data[57]", "db_data[58]", "db_data[59]",
    "db_data[60]", "db_data[61]", "db_data[62]", "db_data[63]", "evt_data[72]", "evt_data[73]",
    "evt_data[74]", "evt_data[75]", "evt_data[76]", "evt_data[77]", "evt_data[78]", "evt_data[79]",
    "evt_data[120]", "evt_data[121]", "evt_data[122]", "evt_data[123]"
]
reason = "The interface reserves doorbell bits 15 to 8 and 63 to 32, and event bits 79 to 72 and 123 to 120, which the block ignores."

# Doorbell FIFO crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_doorbell_fifo.write_gray*", "u_doorbell_fifo.db_clear_request*", "u_doorbell_fifo.db_clear_ack*"]
reason = "The write pointer, in Gray code, and the doorbell side's reset handshake each pass a two-flop synchronizer into the core clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_doorbell_fifo.read_gray*", "u_doorbell_fifo.core_clear_pending*", "u_doorbell_fifo.core_clear_request*", "u_doorbell_fifo.core_clear_ack*"]
reason = "The read pointer, in Gray code, and the core side's reset handshake each pass a two-flop synchronizer into the doorbell clock."

[[crossing]]
scheme = "qualified"
from = ["u_doorbell_fifo.g_entry*"]
reason = "The core reads a FIFO word only once the synchronized write pointer shows it, two core cycles or more after it was written."

[power]
workload = "test=workload"

# Bump points of the chip
# The bumps stand on a grid of 27 um, which is 2.5 pitches of the M8 and M9 straps (10.8 um),
# centred on the die in three rows 54 um apart. VDD and VSS alternate along each row and from
# row to row, so each rail has a bump every 54 um. A bump's 16 um pad is fed at three points
# (its middle and 7.2 um above and below) on each M9 strap of its rail that lies wholly under it.
sources.VDD = [
    ["M9", 15.56, 7.65], ["M9", 15.56, 14.85], ["M9", 15.56, 22.05], ["M9", 69.56, 7.65],
    ["M9", 69.56, 14.85], ["M9", 69.56, 22.05], ["M9", 123.56, 7.65], ["M9", 123.56, 14.85],
    ["M9", 123.56, 22.05], ["M9", 177.56, 7.65], ["M9", 177.56, 14.85], ["M9", 177.56, 22.05],
    ["M9", 231.56, 7.65], ["M9", 231.56, 14.85], ["M9", 231.56, 22.05], ["M9", 37.16, 61.65],
    ["M9", 37.16, 68.85], ["M9", 37.16, 76.05], ["M9", 47.96, 61.65], ["M9", 47.96, 68.85],
    ["M9", 47.96, 76.05], ["M9", 91.16, 61.65], ["M9", 91.16, 68.85], ["M9", 91.16, 76.05],
    ["M9", 101.96, 61.65], ["M9", 101.96, 68.85], ["M9", 101.96, 76.05], ["M9", 145.16, 61.65],
    ["M9", 145.16, 68.85], ["M9", 145.16, 76.05], ["M9", 155.96, 61.65], ["M9", 155.96, 68.85],
    ["M9", 155.96, 76.05], ["M9", 199.16, 61.65], ["M9", 199.16, 68.85], ["M9", 199.16, 76.05],
    ["M9", 209.96, 61.65], ["M9", 209.96, 68.85], ["M9", 209.96, 76.05], ["M9", 253.16, 61.65],
    ["M9", 253.16, 68.85], ["M9", 253.16, 76.05], ["M9", 263.96, 61.65], ["M9", 263.96, 68.85],
    ["M9", 263.96, 76.05], ["M9", 15.56, 115.65], ["M9", 15.56, 122.85], ["M9", 15.56, 130.05],
    ["M9", 69.56, 115.65], ["M9", 69.56, 122.85], ["M9", 69.56, 130.05], ["M9", 123.56, 115.65],
    ["M9", 123.56, 122.85], ["M9", 123.56, 130.05], ["M9", 177.56, 115.65], ["M9", 177.56, 122.85],
    ["M9", 177.56, 130.05], ["M9", 231.56, 115.65], ["M9", 231.56, 122.85], ["M9", 231.56, 130.05]
]
sources.VSS = [
    ["M9", 34.56, 7.65], ["M9", 34.56, 14.85], ["M9", 34.56, 22.05], ["M9", 45.36, 7.65],
    ["M9", 45.36, 14.85], ["M9", 45.36, 22.05], ["M9", 88.56, 7.65], ["M9", 88.56, 14.85],
    ["M9", 88.56, 22.05], ["M9", 99.36, 7.65], ["M9", 99.36, 14.85], ["M9", 99.36, 22.05],
    ["M9", 142.56, 7.65], ["M9", 142.56, 14.85], ["M9", 142.56, 22.05], ["M9", 153.36, 7.65],
    ["M9", 153.36, 14.85], ["M9", 153.36, 22.05], ["M9", 196.56, 7.65], ["M9", 196.56, 14.85],
    ["M9", 196.56, 22.05], ["M9", 207.36, 7.65], ["M9", 207.36, 14.85], ["M9", 207.36, 22.05],
    ["M9", 250.56, 7.65], ["M9", 250.56, 14.85], ["M9", 250.56, 22.05], ["M9", 261.36, 7.65],
    ["M9", 261.36, 14.85], ["M9", 261.36, 22.05], ["M9", 12.96, 61.65], ["M9", 12.96, 68.85],
    ["M9", 12.96, 76.05], ["M9", 66.96, 61.65], ["M9", 66.96, 68.85], ["M9", 66.96, 76.05],
    ["M9", 120.96, 61.65], ["M9", 120.96, 68.85], ["M9", 120.96, 76.05], ["M9", 174.96, 61.65],
    ["M9", 174.96, 68.85], ["M9", 174.96, 76.05], ["M9", 228.96, 61.65], ["M9", 228.96, 68.85],
    ["M9", 228.96, 76.05], ["M9", 34.56, 115.65], ["M9", 34.56, 122.85], ["M9", 34.56, 130.05],
    ["M9", 45.36, 115.65], ["M9", 45.36, 122.85], ["M9", 45.36, 130.05], ["M9", 88.56, 115.65],
    ["M9", 88.56, 122.85], ["M9", 88.56, 130.05], ["M9", 99.36, 115.65], ["M9", 99.36, 122.85],
    ["M9", 99.36, 130.05], ["M9", 142.56, 115.65], ["M9", 142.56, 122.85], ["M9", 142.56, 130.05],
    ["M9", 153.36, 115.65], ["M9", 153.36, 122.85], ["M9", 153.36, 130.05], ["M9", 196.56, 115.65],
    ["M9", 196.56, 122.85], ["M9", 196.56, 130.05], ["M9", 207.36, 115.65], ["M9", 207.36, 122.85],
    ["M9", 207.36, 130.05], ["M9", 250.56, 115.65], ["M9", 250.56, 122.85], ["M9", 250.56, 130.05],
    ["M9", 261.36, 115.65], ["M9", 261.36, 122.85], ["M9", 261.36, 130.05]
]
