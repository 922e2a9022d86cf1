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
  "_41530_", "_41529_", "_41528_", "_41536_", "_41535_", "_41534_", "_41542_", "_41541_",
  "_41540_", "_41548_", "_41547_", "_41546_", "_41554_", "_41553_", "_41552_", "_41560_", "_41559_",
  "_41558_", "_41566_", "_41565_", "_41564_", "_70400_", "_70399_", "_70398_", "_70397_", "_70396_",
  "_70395_", "_70394_", "_70393_", "_70392_", "_70391_", "_70389_", "_70388_", "_70387_", "_70386_",
  "_70385_", "_70384_", "_70383_", "_70382_", "_70381_", "_70380_", "_41267_", "_41266_", "_41265_",
  "_41260_", "_41259_", "_41256_", "_41255_", "_41228_", "_41171_", "_41170_", "_41169_", "_41166_",
  "_40959_", "_40955_", "_40954_", "_41287_", "_41283_", "_41280_", "_41279_", "_41277_", "_41276_",
  "_41270_", "_41296_", "_41293_", "_41292_", "_41291_", "_41290_", "_41289_", "_41288_", "_41305_",
  "_41303_", "_41302_", "_41301_", "_41299_", "_41298_", "_41297_", "_41315_", "_41311_", "_41310_",
  "_41309_", "_41308_", "_41307_", "_41306_", "_41325_", "_41323_", "_41322_", "_41321_", "_41320_",
  "_41319_", "_41318_", "_41317_", "_41316_", "_41335_", "_41334_", "_41333_", "_41332_", "_41331_",
  "_41330_", "_41329_", "_41328_", "_41327_", "_41572_", "_41571_", "_41570_", "_41343_", "_41341_",
  "_41340_", "_41339_", "_41338_", "_41337_", "_41336_", "_41352_", "_41351_", "_41350_", "_41349_",
  "place4993", "_41348_", "_41347_", "_41346_", "_41345_", "_41344_", "_41362_", "_41361_", "place4725",
  "_41360_", "_41358_", "_41357_", "_41356_", "_41355_", "_41354_", "_41353_", "_41378_", "_41377_",
  "_41376_", "_41374_", "_41372_", "_41371_", "_41370_", "_41369_", "_41368_", "_41367_", "_41365_",
  "_41364_", "_41388_", "_41387_", "_41386_", "_41384_", "_41383_", "_41382_", "_41381_", "_41380_",
  "_41379_", "_41397_", "_41396_", "_41395_", "_41394_", "_41393_", "_41392_", "_41391_", "_41390_",
  "_41389_", "_41406_", "_41405_", "_41404_", "_41403_", "_41402_", "_41401_", "place5000", "_41400_",
  "_41399_", "_41398_", "_41416_", "_41414_", "_41413_", "_41412_", "_41411_", "_41410_", "_41409_",
  "_41408_", "_41407_", "_41425_", "_41424_", "_41423_", "_41422_", "_41421_", "_41420_", "_41419_",
  "_41418_", "_41417_", "_41436_", "_41433_", "_41432_", "_41431_", "_41430_", "_41429_", "_41428_",
  "_41427_", "_41426_", "_41578_", "_41577_", "_41576_", "_41449_", "_41448_", "_41447_", "_41446_",
  "_41445_", "_41444_", "_41443_", "_41442_", "_41441_", "_41165_", "_41440_", "_41439_", "_41438_",
  "_41437_", "_41465_", "_41464_", "_41463_", "_41462_", "_41461_", "place4998", "_41460_", "_41459_",
  "_41458_", "_41457_", "_41455_", "_41453_", "_41452_", "_41451_", "_41450_", "_41482_", "_41481_",
  "_41479_", "_41488_", "_41487_", "_41486_", "_41494_", "_41493_", "_41492_", "_41500_", "_41499_",
  "_41498_", "_41506_", "_41505_", "_41504_", "_41512_", "_41511_", "_41510_", "_41518_", "_41517_",
  "_41516_", "_41524_", "_41523_", "_41522_", "_41584_", "_41583_", "_40956_", "_41582_", "place4992",
  "_41366_", "_41168_", "_41363_", "_41272_", "place4995"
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
