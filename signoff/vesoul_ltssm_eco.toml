include = "signoff/vesoul_ltssm.limits.toml"
name = "vesoul_ltssm_eco"
design = "build/vesoul_ltssm_eco/source/design.json"
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/vesoul_ltssm_eco/1_synth.v"
odb = "build/vesoul_ltssm_eco/6_final.odb"
gds = "build/vesoul_ltssm_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains by the layout flow"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# scan_in is held in functional operation and reaches no timed pin there
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, so the byte offset is not decoded"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_pcs_n"]
modes = ["func"]
reason = "each reset port enters only reset synchronizers, with asynchronous assertion and a two-stage release on the clock of the logic it resets"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_pcs_n"]
modes = ["shift"]
reason = "in shift mode the same reset synchronizers run on clk_scan"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready"]
reason = "the end of the core reset sweep, into the clk_pcs side of both FIFOs through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["drop_count_gray"]
reason = "the Gray-coded DROP_COUNT from clk_pcs, two flops per bit on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.u_write_pointer_sync.gray_in", "u_rx_fifo.pop_pointer_gray", "u_rx_fifo.pop_pointer[7]", "u_tx_fifo.u_write_pointer_sync.gray_in", "u_tx_fifo.pop_pointer_gray", "u_tx_fifo.pop_pointer[7]"]
gated_by = ["core_ready_pcs", "core_ready"]
reason = "Gray pointers of the two-clock FIFOs, two flops per bit, cleared while the core sweeps; the top bit of a Gray count equals the binary one, which synthesis merges"

# The ECO starts from the release database that make builds, and keeps its
# ports, pins, outline, clock trees and placement. The list under except is
# copied from the ECO stage's report of removed gates.
[frozen]
start = "build/vesoul_ltssm/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on the signed-off release 1.0 layout; the cells under except are the gates that the patch leaves without loads and removes, as the ECO stage lists them in reports/functional_eco_removed.txt"
except = [
  "_50312_", "_50314_", "_50315_", "_50316_", "_50317_", "_50318_", "_50319_", "_50320_",
  "_50321_", "_50322_", "_50323_", "_50324_", "_50325_", "_50326_", "_50327_", "_50328_",
  "_50329_", "_50330_", "_50331_", "_50332_", "_50333_", "_50334_", "_50335_", "_50336_",
  "_50337_", "_50338_", "_50339_", "_50340_", "_50341_", "_50342_", "_50343_", "_50344_",
  "_50345_", "_50346_", "_50347_", "_50348_", "_50349_", "_50350_", "_50353_", "_50354_",
  "_50355_", "_50357_", "_50358_", "_50359_", "_50360_", "_50361_", "_50362_", "_50365_",
  "_50366_", "_50367_", "_50368_", "_50369_", "_50370_", "_50371_", "_50372_", "_50373_",
  "_50374_", "_50375_", "_50376_", "_50377_", "_50378_", "_50379_", "_50381_", "_50382_",
  "_50383_", "_50384_", "_50385_", "_50386_", "_50387_", "_50388_", "_50389_", "_50390_",
  "_50391_", "_50392_", "_50393_", "_50394_", "_50395_", "_50396_", "_50397_", "_50398_",
  "_50399_", "_50400_", "_50401_", "_50402_", "_50403_", "_50404_", "_50406_", "_50407_",
  "_50408_", "_50409_", "_50410_", "_50411_", "_50412_", "_50414_", "_50415_", "_50416_",
  "_50417_", "_50418_", "_50419_", "_50420_", "_50421_", "_50422_", "_50423_", "_50424_",
  "_50425_", "_50426_", "_50427_", "_50428_", "_50429_", "_50430_", "_50431_", "_50432_",
  "_50433_", "_50434_", "_50435_", "_50436_", "_50437_", "_50438_", "_50439_", "_50440_",
  "_50441_", "_50442_", "_50443_", "_50444_", "_50445_", "_50446_", "_50447_", "_50448_",
  "_50449_", "_50450_", "_50451_", "_50452_", "_50453_", "_50454_", "_50455_", "_50456_",
  "_50457_", "_50458_", "_50459_", "_50460_", "_50461_", "_50462_", "_50463_", "_50464_",
  "_50465_", "_50466_", "_50467_", "_50469_", "_50470_", "_50471_", "_50472_", "_50473_",
  "_50474_", "_50475_", "_50476_", "_50477_", "_50478_", "_50479_", "_50480_", "_50481_",
  "_50482_", "_50483_", "_50484_", "_50485_", "_50486_", "_50487_", "_50488_", "_50489_",
  "_50490_", "_50491_", "_50492_", "_50493_", "_50494_", "_50495_", "_50496_", "_50497_",
  "_50499_", "_50500_", "_50501_", "_50502_", "_50503_", "_50504_", "_50505_", "_50506_",
  "_50507_", "_50508_", "_50509_", "_50510_", "_50511_", "_50512_", "_50514_", "_50515_",
  "_50516_", "_50517_", "_50518_", "_50519_", "_50520_", "_50521_", "_50522_", "_50523_",
  "_50524_", "_50525_", "_50527_", "_50529_", "_50530_", "_50531_", "_50532_", "_50533_",
  "_50534_", "_50535_", "_50536_", "_50537_", "_50538_", "_50539_", "_50540_", "_50541_",
  "_50542_", "_50543_", "_50544_", "_50545_", "_50546_", "_50547_", "_50548_", "_50549_",
  "_50550_", "_50551_", "_50552_", "_50553_", "_50554_", "_50555_", "_50556_", "_50557_",
  "_50558_", "_50559_", "_50560_", "_50561_", "_50562_", "_50563_", "_50565_", "_50566_",
  "_50567_", "_50569_", "_50570_", "_50571_", "_50572_", "_50573_", "_50574_", "_50575_",
  "_50576_", "_50577_", "_50578_", "_50579_", "_50580_", "_50581_", "_50582_", "_50583_",
  "_50584_", "_50585_", "_50586_", "_50587_", "_50588_", "_50589_", "_50590_", "_50591_",
  "_50592_", "_50593_", "_50594_", "_50595_", "_50596_", "_50597_", "_50598_", "_50599_",
  "_50600_", "_50601_", "_50602_", "_50603_", "_50604_", "_50605_", "_50606_", "_50607_",
  "_50608_", "_50609_", "_50610_", "_50611_", "_50612_", "_50614_", "_50615_", "_50616_",
  "_50617_", "_50618_", "_50619_", "_50620_", "_50621_", "_50622_", "_50623_", "_50624_",
  "_50625_", "_50626_", "_50627_", "_50628_", "_50629_", "_50630_", "_50631_", "_50632_",
  "_50633_", "_50634_", "_50636_", "_50637_", "_50638_", "_50639_", "_50640_", "_50641_",
  "_50642_", "_50643_", "_50644_", "_50645_", "_50646_", "_50647_", "_50648_", "_50649_",
  "_50650_", "_50651_", "_50652_", "_50653_", "_50654_", "_50656_", "_50657_", "_50658_",
  "_50659_", "_50660_", "_50661_", "_50662_", "_50663_", "_50664_", "_50665_", "_50666_",
  "_50667_", "_50668_", "_50669_", "_50670_", "_50671_", "_50672_", "_50673_", "_50674_",
  "_50675_", "_50676_", "_50677_", "_50678_", "_50679_", "_50680_", "_50681_", "_50682_",
  "_50683_", "_50684_", "_50685_", "_50686_", "_50687_", "_50689_", "_50690_", "_50691_",
  "_50692_", "_50693_", "_50694_", "_50695_", "_50696_", "_50697_", "_50698_", "_50699_",
  "_50700_", "_50701_", "_50702_", "_50703_", "_50705_", "_50706_", "_50707_", "_50708_",
  "_50709_", "_50710_", "_50711_", "_50712_", "_50713_", "_50714_", "_50715_", "_50716_",
  "_50717_", "_50718_", "_50719_", "_50720_", "_50721_", "_50722_", "_50723_", "_50724_",
  "_50725_", "_50726_", "_50727_", "_50728_", "_50729_", "_50731_", "_50732_", "_50733_",
  "_50734_", "_50735_", "_50736_", "_50737_", "_57264_", "_57265_", "_57266_", "_57267_",
  "_57268_", "_57269_", "_57270_", "place4703", "place4875", "place4922", "place4983", "place5635"
]

# twice the estimate of the ECO's run record, from the resynthesized netlist
[[goal]]
figure = "cells_added"
max = 1176

[[goal]]
figure = "nets_rerouted"
max = 1510
