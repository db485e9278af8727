include = "signoff/fea_tile.limits.toml"
design = "designs/fea_tile.json"
patience = 2

[files]
synth = "build/fea_tile/synth/fea_tile.v"
odb = "build/fea_tile/final/fea_tile.odb"
gds = "build/fea_tile/final/fea_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/fea_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fea_tile.shift.sdc"]

# the tile's ports face the top's column registers, half the period each way
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.46875]
output_ns = [0.0, 0.46875]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# reserved bits of the configuration word
[[allow]]
what = "unread_input"
names = ["prog_word[2]", "prog_word[3]", "prog_word[4]", "prog_word[5]", "prog_word[6]", "prog_word[7]"]
reason = "bits 7 to 2 of the configuration word are reserved, written as 0 and ignored (Interface, Configuration word)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added by the flow after synthesis"

# the virus run programs its queries first; power is taken over its sustained window
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# the input and output registers, clocked from a branch of their own ahead of the other registers
[[timing.offset]]
name = ["tile_rst_n*", "beat_valid*", "beat_end*", "program_valid*", "drain_request*", "beat_hits*", "beat_codes*", "program_index*", "program_word*", "drain_valid*", "drain_data*"]
reason = "the tile's boundary branch clocks its input and output registers about 100 ps at SS ahead of the mean arrival, to meet the array's boundary registers (Plan: early boundary registers)"
