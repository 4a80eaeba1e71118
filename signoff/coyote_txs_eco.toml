include = "signoff/coyote_txs_eco.limits.toml"
design = "designs/coyote_txs_eco.json"

[files]
synth = "build/coyote_txs_eco/synth.v"
def = "build/coyote_txs_eco/final.def"
gds = "build/coyote_txs_eco/final.gds"

# The level is laid out afresh from the changed RTL with the grade's settings, and the chip's
# wires to it keep their place, so its ports, pins, pin order and outline are held to the grade's
# final layout of release 1.1
[frozen]
start = "build/coyote_txs/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The level has the grade's outline, pins and pin order; only its cells and wires are new."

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

# Feed points of the chip's Pad-layer grid
# The chip joins the block's M9 straps from Pad-layer straps 12 um wide that cross them east to
# west, VDD and VSS alternating 27 um apart. Each crossing with a strap of its own rail is fed at
# five points 2.4 um apart. Of eight alignments 6.75 um apart, this one gave the largest drop.
# Written by flow/write_feed.py
sources.VDD = [
    ["M9", 15.56, 42.45], ["M9", 15.56, 44.85], ["M9", 15.56, 47.25], ["M9", 15.56, 49.65],
    ["M9", 15.56, 52.05], ["M9", 26.36, 42.45], ["M9", 26.36, 44.85], ["M9", 26.36, 47.25],
    ["M9", 26.36, 49.65], ["M9", 26.36, 52.05], ["M9", 37.16, 42.45], ["M9", 37.16, 44.85],
    ["M9", 37.16, 47.25], ["M9", 37.16, 49.65], ["M9", 37.16, 52.05], ["M9", 47.96, 42.45],
    ["M9", 47.96, 44.85], ["M9", 47.96, 47.25], ["M9", 47.96, 49.65], ["M9", 47.96, 52.05],
    ["M9", 58.76, 42.45], ["M9", 58.76, 44.85], ["M9", 58.76, 47.25], ["M9", 58.76, 49.65],
    ["M9", 58.76, 52.05], ["M9", 69.56, 42.45], ["M9", 69.56, 44.85], ["M9", 69.56, 47.25],
    ["M9", 69.56, 49.65], ["M9", 69.56, 52.05], ["M9", 80.36, 42.45], ["M9", 80.36, 44.85],
    ["M9", 80.36, 47.25], ["M9", 80.36, 49.65], ["M9", 80.36, 52.05], ["M9", 91.16, 42.45],
    ["M9", 91.16, 44.85], ["M9", 91.16, 47.25], ["M9", 91.16, 49.65], ["M9", 91.16, 52.05],
    ["M9", 101.96, 42.45], ["M9", 101.96, 44.85], ["M9", 101.96, 47.25], ["M9", 101.96, 49.65],
    ["M9", 101.96, 52.05], ["M9", 112.76, 42.45], ["M9", 112.76, 44.85], ["M9", 112.76, 47.25],
    ["M9", 112.76, 49.65], ["M9", 112.76, 52.05], ["M9", 123.56, 42.45], ["M9", 123.56, 44.85],
    ["M9", 123.56, 47.25], ["M9", 123.56, 49.65], ["M9", 123.56, 52.05], ["M9", 134.36, 42.45],
    ["M9", 134.36, 44.85], ["M9", 134.36, 47.25], ["M9", 134.36, 49.65], ["M9", 134.36, 52.05],
    ["M9", 145.16, 42.45], ["M9", 145.16, 44.85], ["M9", 145.16, 47.25], ["M9", 145.16, 49.65],
    ["M9", 145.16, 52.05], ["M9", 155.96, 42.45], ["M9", 155.96, 44.85], ["M9", 155.96, 47.25],
    ["M9", 155.96, 49.65], ["M9", 155.96, 52.05], ["M9", 166.76, 42.45], ["M9", 166.76, 44.85],
    ["M9", 166.76, 47.25], ["M9", 166.76, 49.65], ["M9", 166.76, 52.05], ["M9", 177.56, 42.45],
    ["M9", 177.56, 44.85], ["M9", 177.56, 47.25], ["M9", 177.56, 49.65], ["M9", 177.56, 52.05],
    ["M9", 188.36, 42.45], ["M9", 188.36, 44.85], ["M9", 188.36, 47.25], ["M9", 188.36, 49.65],
    ["M9", 188.36, 52.05], ["M9", 199.16, 42.45], ["M9", 199.16, 44.85], ["M9", 199.16, 47.25],
    ["M9", 199.16, 49.65], ["M9", 199.16, 52.05], ["M9", 209.96, 42.45], ["M9", 209.96, 44.85],
    ["M9", 209.96, 47.25], ["M9", 209.96, 49.65], ["M9", 209.96, 52.05], ["M9", 220.76, 42.45],
    ["M9", 220.76, 44.85], ["M9", 220.76, 47.25], ["M9", 220.76, 49.65], ["M9", 220.76, 52.05],
    ["M9", 231.56, 42.45], ["M9", 231.56, 44.85], ["M9", 231.56, 47.25], ["M9", 231.56, 49.65],
    ["M9", 231.56, 52.05], ["M9", 242.36, 42.45], ["M9", 242.36, 44.85], ["M9", 242.36, 47.25],
    ["M9", 242.36, 49.65], ["M9", 242.36, 52.05], ["M9", 253.16, 42.45], ["M9", 253.16, 44.85],
    ["M9", 253.16, 47.25], ["M9", 253.16, 49.65], ["M9", 253.16, 52.05], ["M9", 263.96, 42.45],
    ["M9", 263.96, 44.85], ["M9", 263.96, 47.25], ["M9", 263.96, 49.65], ["M9", 263.96, 52.05],
    ["M9", 15.56, 96.45], ["M9", 15.56, 98.85], ["M9", 15.56, 101.25], ["M9", 15.56, 103.65],
    ["M9", 15.56, 106.05], ["M9", 26.36, 96.45], ["M9", 26.36, 98.85], ["M9", 26.36, 101.25],
    ["M9", 26.36, 103.65], ["M9", 26.36, 106.05], ["M9", 37.16, 96.45], ["M9", 37.16, 98.85],
    ["M9", 37.16, 101.25], ["M9", 37.16, 103.65], ["M9", 37.16, 106.05], ["M9", 47.96, 96.45],
    ["M9", 47.96, 98.85], ["M9", 47.96, 101.25], ["M9", 47.96, 103.65], ["M9", 47.96, 106.05],
    ["M9", 58.76, 96.45], ["M9", 58.76, 98.85], ["M9", 58.76, 101.25], ["M9", 58.76, 103.65],
    ["M9", 58.76, 106.05], ["M9", 69.56, 96.45], ["M9", 69.56, 98.85], ["M9", 69.56, 101.25],
    ["M9", 69.56, 103.65], ["M9", 69.56, 106.05], ["M9", 80.36, 96.45], ["M9", 80.36, 98.85],
    ["M9", 80.36, 101.25], ["M9", 80.36, 103.65], ["M9", 80.36, 106.05], ["M9", 91.16, 96.45],
    ["M9", 91.16, 98.85], ["M9", 91.16, 101.25], ["M9", 91.16, 103.65], ["M9", 91.16, 106.05],
    ["M9", 101.96, 96.45], ["M9", 101.96, 98.85], ["M9", 101.96, 101.25], ["M9", 101.96, 103.65],
    ["M9", 101.96, 106.05], ["M9", 112.76, 96.45], ["M9", 112.76, 98.85], ["M9", 112.76, 101.25],
    ["M9", 112.76, 103.65], ["M9", 112.76, 106.05], ["M9", 123.56, 96.45], ["M9", 123.56, 98.85],
    ["M9", 123.56, 101.25], ["M9", 123.56, 103.65], ["M9", 123.56, 106.05], ["M9", 134.36, 96.45],
    ["M9", 134.36, 98.85], ["M9", 134.36, 101.25], ["M9", 134.36, 103.65], ["M9", 134.36, 106.05],
    ["M9", 145.16, 96.45], ["M9", 145.16, 98.85], ["M9", 145.16, 101.25], ["M9", 145.16, 103.65],
    ["M9", 145.16, 106.05], ["M9", 155.96, 96.45], ["M9", 155.96, 98.85], ["M9", 155.96, 101.25],
    ["M9", 155.96, 103.65], ["M9", 155.96, 106.05], ["M9", 166.76, 96.45], ["M9", 166.76, 98.85],
    ["M9", 166.76, 101.25], ["M9", 166.76, 103.65], ["M9", 166.76, 106.05], ["M9", 177.56, 96.45],
    ["M9", 177.56, 98.85], ["M9", 177.56, 101.25], ["M9", 177.56, 103.65], ["M9", 177.56, 106.05],
    ["M9", 188.36, 96.45], ["M9", 188.36, 98.85], ["M9", 188.36, 101.25], ["M9", 188.36, 103.65],
    ["M9", 188.36, 106.05], ["M9", 199.16, 96.45], ["M9", 199.16, 98.85], ["M9", 199.16, 101.25],
    ["M9", 199.16, 103.65], ["M9", 199.16, 106.05], ["M9", 209.96, 96.45], ["M9", 209.96, 98.85],
    ["M9", 209.96, 101.25], ["M9", 209.96, 103.65], ["M9", 209.96, 106.05], ["M9", 220.76, 96.45],
    ["M9", 220.76, 98.85], ["M9", 220.76, 101.25], ["M9", 220.76, 103.65], ["M9", 220.76, 106.05],
    ["M9", 231.56, 96.45], ["M9", 231.56, 98.85], ["M9", 231.56, 101.25], ["M9", 231.56, 103.65],
    ["M9", 231.56, 106.05], ["M9", 242.36, 96.45], ["M9", 242.36, 98.85], ["M9", 242.36, 101.25],
    ["M9", 242.36, 103.65], ["M9", 242.36, 106.05], ["M9", 253.16, 96.45], ["M9", 253.16, 98.85],
    ["M9", 253.16, 101.25], ["M9", 253.16, 103.65], ["M9", 253.16, 106.05], ["M9", 263.96, 96.45],
    ["M9", 263.96, 98.85], ["M9", 263.96, 101.25], ["M9", 263.96, 103.65], ["M9", 263.96, 106.05]
]
sources.VSS = [
    ["M9", 12.96, 15.45], ["M9", 12.96, 17.85], ["M9", 12.96, 20.25], ["M9", 12.96, 22.65],
    ["M9", 12.96, 25.05], ["M9", 23.76, 15.45], ["M9", 23.76, 17.85], ["M9", 23.76, 20.25],
    ["M9", 23.76, 22.65], ["M9", 23.76, 25.05], ["M9", 34.56, 15.45], ["M9", 34.56, 17.85],
    ["M9", 34.56, 20.25], ["M9", 34.56, 22.65], ["M9", 34.56, 25.05], ["M9", 45.36, 15.45],
    ["M9", 45.36, 17.85], ["M9", 45.36, 20.25], ["M9", 45.36, 22.65], ["M9", 45.36, 25.05],
    ["M9", 56.16, 15.45], ["M9", 56.16, 17.85], ["M9", 56.16, 20.25], ["M9", 56.16, 22.65],
    ["M9", 56.16, 25.05], ["M9", 66.96, 15.45], ["M9", 66.96, 17.85], ["M9", 66.96, 20.25],
    ["M9", 66.96, 22.65], ["M9", 66.96, 25.05], ["M9", 77.76, 15.45], ["M9", 77.76, 17.85],
    ["M9", 77.76, 20.25], ["M9", 77.76, 22.65], ["M9", 77.76, 25.05], ["M9", 88.56, 15.45],
    ["M9", 88.56, 17.85], ["M9", 88.56, 20.25], ["M9", 88.56, 22.65], ["M9", 88.56, 25.05],
    ["M9", 99.36, 15.45], ["M9", 99.36, 17.85], ["M9", 99.36, 20.25], ["M9", 99.36, 22.65],
    ["M9", 99.36, 25.05], ["M9", 110.16, 15.45], ["M9", 110.16, 17.85], ["M9", 110.16, 20.25],
    ["M9", 110.16, 22.65], ["M9", 110.16, 25.05], ["M9", 120.96, 15.45], ["M9", 120.96, 17.85],
    ["M9", 120.96, 20.25], ["M9", 120.96, 22.65], ["M9", 120.96, 25.05], ["M9", 131.76, 15.45],
    ["M9", 131.76, 17.85], ["M9", 131.76, 20.25], ["M9", 131.76, 22.65], ["M9", 131.76, 25.05],
    ["M9", 142.56, 15.45], ["M9", 142.56, 17.85], ["M9", 142.56, 20.25], ["M9", 142.56, 22.65],
    ["M9", 142.56, 25.05], ["M9", 153.36, 15.45], ["M9", 153.36, 17.85], ["M9", 153.36, 20.25],
    ["M9", 153.36, 22.65], ["M9", 153.36, 25.05], ["M9", 164.16, 15.45], ["M9", 164.16, 17.85],
    ["M9", 164.16, 20.25], ["M9", 164.16, 22.65], ["M9", 164.16, 25.05], ["M9", 174.96, 15.45],
    ["M9", 174.96, 17.85], ["M9", 174.96, 20.25], ["M9", 174.96, 22.65], ["M9", 174.96, 25.05],
    ["M9", 185.76, 15.45], ["M9", 185.76, 17.85], ["M9", 185.76, 20.25], ["M9", 185.76, 22.65],
    ["M9", 185.76, 25.05], ["M9", 196.56, 15.45], ["M9", 196.56, 17.85], ["M9", 196.56, 20.25],
    ["M9", 196.56, 22.65], ["M9", 196.56, 25.05], ["M9", 207.36, 15.45], ["M9", 207.36, 17.85],
    ["M9", 207.36, 20.25], ["M9", 207.36, 22.65], ["M9", 207.36, 25.05], ["M9", 218.16, 15.45],
    ["M9", 218.16, 17.85], ["M9", 218.16, 20.25], ["M9", 218.16, 22.65], ["M9", 218.16, 25.05],
    ["M9", 228.96, 15.45], ["M9", 228.96, 17.85], ["M9", 228.96, 20.25], ["M9", 228.96, 22.65],
    ["M9", 228.96, 25.05], ["M9", 239.76, 15.45], ["M9", 239.76, 17.85], ["M9", 239.76, 20.25],
    ["M9", 239.76, 22.65], ["M9", 239.76, 25.05], ["M9", 250.56, 15.45], ["M9", 250.56, 17.85],
    ["M9", 250.56, 20.25], ["M9", 250.56, 22.65], ["M9", 250.56, 25.05], ["M9", 261.36, 15.45],
    ["M9", 261.36, 17.85], ["M9", 261.36, 20.25], ["M9", 261.36, 22.65], ["M9", 261.36, 25.05],
    ["M9", 12.96, 69.45], ["M9", 12.96, 71.85], ["M9", 12.96, 74.25], ["M9", 12.96, 76.65],
    ["M9", 12.96, 79.05], ["M9", 23.76, 69.45], ["M9", 23.76, 71.85], ["M9", 23.76, 74.25],
    ["M9", 23.76, 76.65], ["M9", 23.76, 79.05], ["M9", 34.56, 69.45], ["M9", 34.56, 71.85],
    ["M9", 34.56, 74.25], ["M9", 34.56, 76.65], ["M9", 34.56, 79.05], ["M9", 45.36, 69.45],
    ["M9", 45.36, 71.85], ["M9", 45.36, 74.25], ["M9", 45.36, 76.65], ["M9", 45.36, 79.05],
    ["M9", 56.16, 69.45], ["M9", 56.16, 71.85], ["M9", 56.16, 74.25], ["M9", 56.16, 76.65],
    ["M9", 56.16, 79.05], ["M9", 66.96, 69.45], ["M9", 66.96, 71.85], ["M9", 66.96, 74.25],
    ["M9", 66.96, 76.65], ["M9", 66.96, 79.05], ["M9", 77.76, 69.45], ["M9", 77.76, 71.85],
    ["M9", 77.76, 74.25], ["M9", 77.76, 76.65], ["M9", 77.76, 79.05], ["M9", 88.56, 69.45],
    ["M9", 88.56, 71.85], ["M9", 88.56, 74.25], ["M9", 88.56, 76.65], ["M9", 88.56, 79.05],
    ["M9", 99.36, 69.45], ["M9", 99.36, 71.85], ["M9", 99.36, 74.25], ["M9", 99.36, 76.65],
    ["M9", 99.36, 79.05], ["M9", 110.16, 69.45], ["M9", 110.16, 71.85], ["M9", 110.16, 74.25],
    ["M9", 110.16, 76.65], ["M9", 110.16, 79.05], ["M9", 120.96, 69.45], ["M9", 120.96, 71.85],
    ["M9", 120.96, 74.25], ["M9", 120.96, 76.65], ["M9", 120.96, 79.05], ["M9", 131.76, 69.45],
    ["M9", 131.76, 71.85], ["M9", 131.76, 74.25], ["M9", 131.76, 76.65], ["M9", 131.76, 79.05],
    ["M9", 142.56, 69.45], ["M9", 142.56, 71.85], ["M9", 142.56, 74.25], ["M9", 142.56, 76.65],
    ["M9", 142.56, 79.05], ["M9", 153.36, 69.45], ["M9", 153.36, 71.85], ["M9", 153.36, 74.25],
    ["M9", 153.36, 76.65], ["M9", 153.36, 79.05], ["M9", 164.16, 69.45], ["M9", 164.16, 71.85],
    ["M9", 164.16, 74.25], ["M9", 164.16, 76.65], ["M9", 164.16, 79.05], ["M9", 174.96, 69.45],
    ["M9", 174.96, 71.85], ["M9", 174.96, 74.25], ["M9", 174.96, 76.65], ["M9", 174.96, 79.05],
    ["M9", 185.76, 69.45], ["M9", 185.76, 71.85], ["M9", 185.76, 74.25], ["M9", 185.76, 76.65],
    ["M9", 185.76, 79.05], ["M9", 196.56, 69.45], ["M9", 196.56, 71.85], ["M9", 196.56, 74.25],
    ["M9", 196.56, 76.65], ["M9", 196.56, 79.05], ["M9", 207.36, 69.45], ["M9", 207.36, 71.85],
    ["M9", 207.36, 74.25], ["M9", 207.36, 76.65], ["M9", 207.36, 79.05], ["M9", 218.16, 69.45],
    ["M9", 218.16, 71.85], ["M9", 218.16, 74.25], ["M9", 218.16, 76.65], ["M9", 218.16, 79.05],
    ["M9", 228.96, 69.45], ["M9", 228.96, 71.85], ["M9", 228.96, 74.25], ["M9", 228.96, 76.65],
    ["M9", 228.96, 79.05], ["M9", 239.76, 69.45], ["M9", 239.76, 71.85], ["M9", 239.76, 74.25],
    ["M9", 239.76, 76.65], ["M9", 239.76, 79.05], ["M9", 250.56, 69.45], ["M9", 250.56, 71.85],
    ["M9", 250.56, 74.25], ["M9", 250.56, 76.65], ["M9", 250.56, 79.05], ["M9", 261.36, 69.45],
    ["M9", 261.36, 71.85], ["M9", 261.36, 74.25], ["M9", 261.36, 76.65], ["M9", 261.36, 79.05],
    ["M9", 12.96, 123.45], ["M9", 12.96, 125.85], ["M9", 12.96, 128.25], ["M9", 12.96, 130.65],
    ["M9", 12.96, 133.05], ["M9", 23.76, 123.45], ["M9", 23.76, 125.85], ["M9", 23.76, 128.25],
    ["M9", 23.76, 130.65], ["M9", 23.76, 133.05], ["M9", 34.56, 123.45], ["M9", 34.56, 125.85],
    ["M9", 34.56, 128.25], ["M9", 34.56, 130.65], ["M9", 34.56, 133.05], ["M9", 45.36, 123.45],
    ["M9", 45.36, 125.85], ["M9", 45.36, 128.25], ["M9", 45.36, 130.65], ["M9", 45.36, 133.05],
    ["M9", 56.16, 123.45], ["M9", 56.16, 125.85], ["M9", 56.16, 128.25], ["M9", 56.16, 130.65],
    ["M9", 56.16, 133.05], ["M9", 66.96, 123.45], ["M9", 66.96, 125.85], ["M9", 66.96, 128.25],
    ["M9", 66.96, 130.65], ["M9", 66.96, 133.05], ["M9", 77.76, 123.45], ["M9", 77.76, 125.85],
    ["M9", 77.76, 128.25], ["M9", 77.76, 130.65], ["M9", 77.76, 133.05], ["M9", 88.56, 123.45],
    ["M9", 88.56, 125.85], ["M9", 88.56, 128.25], ["M9", 88.56, 130.65], ["M9", 88.56, 133.05],
    ["M9", 99.36, 123.45], ["M9", 99.36, 125.85], ["M9", 99.36, 128.25], ["M9", 99.36, 130.65],
    ["M9", 99.36, 133.05], ["M9", 110.16, 123.45], ["M9", 110.16, 125.85], ["M9", 110.16, 128.25],
    ["M9", 110.16, 130.65], ["M9", 110.16, 133.05], ["M9", 120.96, 123.45], ["M9", 120.96, 125.85],
    ["M9", 120.96, 128.25], ["M9", 120.96, 130.65], ["M9", 120.96, 133.05], ["M9", 131.76, 123.45],
    ["M9", 131.76, 125.85], ["M9", 131.76, 128.25], ["M9", 131.76, 130.65], ["M9", 131.76, 133.05],
    ["M9", 142.56, 123.45], ["M9", 142.56, 125.85], ["M9", 142.56, 128.25], ["M9", 142.56, 130.65],
    ["M9", 142.56, 133.05], ["M9", 153.36, 123.45], ["M9", 153.36, 125.85], ["M9", 153.36, 128.25],
    ["M9", 153.36, 130.65], ["M9", 153.36, 133.05], ["M9", 164.16, 123.45], ["M9", 164.16, 125.85],
    ["M9", 164.16, 128.25], ["M9", 164.16, 130.65], ["M9", 164.16, 133.05], ["M9", 174.96, 123.45],
    ["M9", 174.96, 125.85], ["M9", 174.96, 128.25], ["M9", 174.96, 130.65], ["M9", 174.96, 133.05],
    ["M9", 185.76, 123.45], ["M9", 185.76, 125.85], ["M9", 185.76, 128.25], ["M9", 185.76, 130.65],
    ["M9", 185.76, 133.05], ["M9", 196.56, 123.45], ["M9", 196.56, 125.85], ["M9", 196.56, 128.25],
    ["M9", 196.56, 130.65], ["M9", 196.56, 133.05], ["M9", 207.36, 123.45], ["M9", 207.36, 125.85],
    ["M9", 207.36, 128.25], ["M9", 207.36, 130.65], ["M9", 207.36, 133.05], ["M9", 218.16, 123.45],
    ["M9", 218.16, 125.85], ["M9", 218.16, 128.25], ["M9", 218.16, 130.65], ["M9", 218.16, 133.05],
    ["M9", 228.96, 123.45], ["M9", 228.96, 125.85], ["M9", 228.96, 128.25], ["M9", 228.96, 130.65],
    ["M9", 228.96, 133.05], ["M9", 239.76, 123.45], ["M9", 239.76, 125.85], ["M9", 239.76, 128.25],
    ["M9", 239.76, 130.65], ["M9", 239.76, 133.05], ["M9", 250.56, 123.45], ["M9", 250.56, 125.85],
    ["M9", 250.56, 128.25], ["M9", 250.56, 130.65], ["M9", 250.56, 133.05], ["M9", 261.36, 123.45],
    ["M9", 261.36, 125.85], ["M9", 261.36, 128.25], ["M9", 261.36, 130.65], ["M9", 261.36, 133.05]
]
