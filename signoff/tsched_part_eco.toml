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
  "_42405_", "_42404_", "_42402_", "_42411_", "_42410_", "_42409_", "_42416_", "_42415_", "_42414_",
  "_42422_", "_42421_", "_42420_", "_42428_", "_42427_", "_42426_", "_42434_", "_42433_", "_42432_",
  "_42440_", "_42439_", "_42438_", "_72152_", "_72151_", "_72150_", "_72149_", "_72148_", "_72147_",
  "_72146_", "_72145_", "_72144_", "_72143_", "_72142_", "_72141_", "_72140_", "_72139_", "_72138_",
  "_72136_", "_72135_", "_72134_", "_72133_", "_72132_", "_42108_", "_42107_", "_42100_", "_42099_",
  "_42098_", "_41878_", "_41877_", "_41761_", "_41760_", "_41759_", "_42126_", "_42125_", "_42120_",
  "_42119_", "_42118_", "_42117_", "_42116_", "_42112_", "_42111_", "_42138_", "_42137_", "_42136_",
  "_42135_", "_42134_", "_42132_", "_42131_", "_42129_", "_42128_", "_42152_", "_42151_", "_42150_",
  "_42149_", "_42148_", "_42147_", "_42146_", "_42145_", "_42144_", "_42143_", "_42142_", "_42170_",
  "_42169_", "_42167_", "_42166_", "_42165_", "_42164_", "_42163_", "_42161_", "_42160_", "_42159_",
  "_42157_", "_42156_", "_42155_", "_42184_", "_42183_", "_42182_", "_42181_", "_42180_", "_42179_",
  "_42178_", "_42176_", "_42175_", "_42174_", "_42173_", "_42172_", "_42171_", "_42195_", "_42194_",
  "_42193_", "_42192_", "_42191_", "_42190_", "_42189_", "_42188_", "_42187_", "_42186_", "_42446_",
  "_42445_", "_42444_", "_42208_", "_42207_", "_42206_", "_42205_", "_42204_", "_42203_", "_42202_",
  "_42201_", "_42200_", "_42199_", "_42198_", "_42197_", "_42196_", "_42220_", "_42219_", "_42218_",
  "_42217_", "_42216_", "_42215_", "_42214_", "_42213_", "_42212_", "_42211_", "_42231_", "_42230_",
  "_42229_", "_42228_", "_42227_", "_42226_", "_42225_", "_42224_", "_42223_", "_42222_", "_42240_",
  "_42239_", "_42238_", "_42237_", "_42236_", "_42235_", "_42234_", "_42257_", "_42256_", "_42255_",
  "_42253_", "_42252_", "_42251_", "_42250_", "_42249_", "_42248_", "_42247_", "_42246_", "_42158_",
  "_42245_", "_42244_", "_42243_", "_42154_", "_42242_", "_42267_", "_42266_", "_42265_", "_42264_",
  "_42263_", "_42262_", "_42261_", "_42260_", "_42259_", "_42279_", "_42278_", "_42277_", "_42274_",
  "_42272_", "_42271_", "_42269_", "_42268_", "_42290_", "_42289_", "_42288_", "_42287_", "_42285_",
  "_42284_", "_42282_", "_42281_", "_42302_", "_42301_", "_42104_", "_41698_", "_42300_", "_42299_",
  "clone7110", "_42298_", "_42297_", "_42296_", "_42294_", "_42293_", "_42292_", "_42291_", "_42316_",
  "_42315_", "_42314_", "_42313_", "_42168_", "_42311_", "_42310_", "_42309_", "_42308_", "_42307_",
  "_42306_", "_42305_", "_42304_", "_42153_", "_42452_", "_42451_", "_42450_", "_42328_", "_42327_",
  "_42326_", "_42325_", "_42324_", "_42323_", "_42322_", "place5138", "_42319_", "_42106_", "_42318_",
  "_42123_", "_42342_", "_42341_", "_42340_", "_42339_", "_42338_", "_42337_", "_42336_", "_42334_",
  "_42333_", "_42332_", "_42331_", "_42330_", "_42329_", "_42105_", "_42356_", "_42355_", "_42353_",
  "_42362_", "_42361_", "_42360_", "_42367_", "_42366_", "_42365_", "_42373_", "_42372_", "_42371_",
  "_42379_", "_42378_", "_42377_", "_42385_", "_42384_", "_42383_", "_42392_", "_42391_", "_42390_",
  "_42398_", "_42397_", "_42396_", "_42458_", "_42457_", "place4998", "_42122_", "_42121_", "_42456_",
  "_42350_", "_42114_", "place5141", "place5144", "_42095_", "place5147",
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
