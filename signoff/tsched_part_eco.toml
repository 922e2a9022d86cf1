# Torrent-SCHED partition sign-off, ECO revision with the burst allowance
include = "signoff/tsched_part.limits.toml"
design = "designs/tsched_part_eco.json"
patience = 4

[files]
synth = "build/tsched_part_eco/1_synth.v"
odb = "build/tsched_part_eco/6_final.odb"
gds = "build/tsched_part_eco/final.gds"

# The ECO changes only the fan-in of the eligible-time register
# (u_elig.stage2_eligible), beside the flow-state SRAMs. The partition's ports,
# pins, outline, clock tree and every other cell of the base keep their place.
# The frozen check does not count the fill that is placed again around the new
# cells. The revised E no longer reads the base's E, so the base's multiplexers
# that formed it drive nothing, and the patch stage removes them. It prints
# the removed cells as the except list below, which must match them exactly.
[frozen]
start = "build/tsched_part/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the base's multiplexers of the eligible time, left without loads by the revised E, are removed"
except = [
  "_43841_", "_43839_", "_43846_", "_43845_", "_43851_", "_43850_", "_43856_", "_43855_",
  "_43861_", "_43860_", "_43866_", "_43865_", "_43871_", "_43870_", "_75060_", "_75059_",
  "_75058_", "_75057_", "_75056_", "_75055_", "_75054_", "_75053_", "_75051_", "_75050_",
  "_75049_", "_75048_", "_75047_", "_75035_", "_75034_", "_75046_", "_75045_", "_75044_",
  "_75043_", "_75042_", "_75041_", "_75040_", "_75039_", "_75038_", "_75037_", "_43592_",
  "_43556_", "_43555_", "_43529_", "_43525_", "_43463_", "_43462_", "_43460_", "_43459_",
  "_43458_", "_43429_", "_43428_", "_43426_", "_43425_", "_43365_", "_43364_", "_43607_",
  "_43606_", "_43604_", "_43602_", "_43599_", "_43625_", "_43624_", "_43622_", "_43619_",
  "_43615_", "_43614_", "_43613_", "_43612_", "_43609_", "_43608_", "_43617_", "_43631_",
  "_43630_", "_43629_", "_43628_", "_43627_", "_43653_", "_43652_", "_43651_", "_43648_",
  "_43647_", "_43646_", "_43645_", "_43641_", "_43639_", "_43637_", "_43636_", "_43635_",
  "_43634_", "_43663_", "_43662_", "_43661_", "_43660_", "_43659_", "_43658_", "_43657_",
  "_43656_", "_43655_", "_43633_", "_43675_", "_43674_", "_43673_", "_43672_", "_43670_",
  "_43669_", "_43667_", "_43666_", "_43665_", "_43664_", "_43876_", "_43875_", "_43682_",
  "_43681_", "_43680_", "_43679_", "_43678_", "_43693_", "_43692_", "_43691_", "_43690_",
  "_43688_", "_43687_", "_43686_", "_43685_", "_43684_", "_43683_", "_43702_", "_43701_",
  "_43699_", "_43698_", "_43697_", "_43694_", "_43710_", "_43709_", "_43708_", "_43707_",
  "_43706_", "_43705_", "_43704_", "_43720_", "_43719_", "_43718_", "_43717_", "_43716_",
  "_43715_", "_43714_", "_43730_", "_43729_", "_43728_", "_43727_", "_43726_", "_43725_",
  "_43724_", "_43723_", "_43722_", "_43721_", "_43745_", "_43744_", "_43742_", "_43740_",
  "_43739_", "_43738_", "_43737_", "_43736_", "_43735_", "_43734_", "_43732_", "_43731_",
  "_43605_", "_43754_", "_43753_", "_43752_", "_43751_", "_43750_", "_43749_", "_43748_",
  "_43762_", "_43761_", "_43760_", "_43759_", "_43758_", "_43757_", "_43756_", "_43769_",
  "_43768_", "_43767_", "_43766_", "_43654_", "_43881_", "_43880_", "_43774_", "_43773_",
  "_43772_", "_43771_", "_43601_", "_43600_", "_43597_", "_43677_", "_43770_", "_43618_",
  "_43788_", "_43787_", "_43786_", "_43785_", "_43784_", "_43783_", "_43782_", "_43781_",
  "_43780_", "_43779_", "_43596_", "_43778_", "_43777_", "_43776_", "_43775_", "_43610_",
  "_43800_", "_43799_", "_43805_", "_43804_", "_43810_", "_43809_", "_43815_", "_43814_",
  "_43820_", "_43819_", "_43825_", "_43824_", "_43830_", "_43829_", "_43835_", "_43834_",
  "_43886_", "_43885_", "place5654", "_43595_", "_43594_", "place5643", "_43649_", "_43360_",
  "place5692", "place5593", "_43623_", "place5594"
]

# At most 400 cells added or moved, as the specification's ECO section allows
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 400

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/tsched_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsched_part.shift.sdc"]

# Flow-state SRAM, with the project's own model (the kit's has other ports)
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Flow-table SRAM of the surrounding top level, simulated in the bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL declares the ports with outputs tied low"

# Port budgets of the partition, shared with the top level as the
# specification's section Timing budgets derives them
[[timing.port]]
name = "dep*"
modes = ["func"]
input_ns = [0.0, 0.77]
output_ns = [0.0, 0.77]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "now_in*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.6]
load_ff = 4

[[timing.port]]
name = "crd_ret"
modes = ["func"]
output_ns = [0.0, 0.6]
load_ff = 4

[[timing.port]]
name = "*_count*"
modes = ["func"]
output_ns = [0.0, 0.6]
load_ff = 4

[[timing.port]]
name = "event_*"
modes = ["func"]
output_ns = [0.0, 0.6]
load_ff = 4

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
