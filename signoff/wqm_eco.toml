include = "signoff/wqm_eco.limits.toml"

# written by make eco-design from design.json, with the patched RTL
design = "build/eco/design.json"

# the timing audit of the constraints goes port by port, twice, and takes
# close to two hours at 50,000 cells, against a stock time-out of one
patience = 3

[vars]
base = "build/flow/results/asap7/wqm/base"
results = "build/flow/results/asap7/wqm/eco"

[files]
synth = "build/eco/synth/wqm.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The ECO changes logic and wires only. The three new flops join existing
# clock leaves and scan chains; the other names are the gates that only the
# old cones read, which the ECO stage sweeps and lists in its report
# eco_removed.txt. New cells are not placement changes and need no entry.
[frozen]
start = "$base/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "u_csr.quick_enable*", "u_issue.p2_quick*", "u_ts_port.g_quick.capture_quick*",
  # swept gates, written by scripts/eco_frozen.py from the ECO stage's eco_removed.txt
  "_055851_", "_056496_", "_057292_", "_062110_", "_062111_", "_062807_",
  "_062994_", "_062995_", "_063000_", "_067426_", "_067431_", "_067432_",
  "_067433_", "_067438_", "_067439_", "_067440_", "_068221_", "_068483_",
  "_070774_", "_078541_", "_080471_", "_080472_", "_080493_", "_080533_",
  "_080536_", "_080537_", "_080538_", "_080541_", "_080542_", "_080545_",
  "_080548_", "_080549_", "_080550_", "_080551_", "_080552_", "_080553_",
  "_080554_", "_080555_", "_080556_", "_080557_", "_080558_", "_080559_",
  "_080560_", "_080561_", "_080562_", "_080563_", "_080564_", "_080565_",
  "_080566_", "_080567_", "_080568_", "_080569_", "_080570_", "_080571_",
  "_080572_", "_080573_", "_080596_", "_080599_", "_080600_", "_080601_",
  "_080605_", "_080606_", "_080607_", "_080608_", "_080609_", "_080610_",
  "_080611_", "_080612_", "_080613_", "_080614_", "_080615_", "_080617_",
  "_080618_", "_080619_", "_080620_", "_080621_", "_080622_", "_080623_",
  "_080624_", "_080625_", "_080626_", "_080627_", "_080662_", "_080663_",
  "_080671_", "_080674_", "_080675_", "_080678_", "_080679_", "_080680_",
  "_080681_", "_080682_", "_080683_", "_080684_", "_080686_", "_080687_",
  "_080688_", "_080689_", "_080690_", "_080691_", "_080692_", "_080693_",
  "_080694_", "_080781_", "_080784_", "_080830_", "_080838_", "_080840_",
  "_080947_", "_080948_", "_080978_", "_082373_", "_082374_", "_082375_",
  "_082376_", "_082377_", "_082392_", "_082393_", "_082394_", "_082395_",
  "_082396_", "_082397_", "_082398_", "_082399_", "_082400_", "_082408_",
  "_082451_", "_082456_", "_082497_", "_082498_", "_082499_", "_082500_",
  "_082511_", "_082512_", "_082513_", "_082514_", "_082515_", "_082516_",
  "_082517_", "_082531_", "_082535_", "_082536_", "_082537_", "_082570_",
  "_082572_", "_082573_", "_082698_", "_082707_", "_082740_", "_082902_",
  "_083677_", "_083721_", "_083726_", "_083727_", "_083728_", "_083737_",
  "_083747_", "_083753_", "_083754_", "_083755_", "_083759_", "_083760_",
  "_083768_", "_083945_", "_083947_", "_083948_", "_083964_", "_084162_",
  "_084204_", "_084205_", "_084206_", "_084208_", "_084210_", "_084212_",
  "_084213_", "_084214_", "_084216_", "_084218_", "_084220_", "_086298_",
  "_086784_", "_086785_", "_086786_", "_086787_", "_086788_", "_086812_",
  "_086814_", "_086815_", "_086816_", "_086817_", "_086818_", "_086819_",
  "_086820_", "_086821_", "_086822_", "_086823_", "_086824_", "_086825_",
  "_086826_", "_086827_", "_086828_", "_086829_", "_086830_", "_086831_",
  "_086832_", "_086834_", "_086835_", "_086836_", "_086837_", "_086838_",
  "_086839_", "_086840_", "_086841_", "_086853_", "_086854_", "_086855_",
  "_086856_", "_086857_", "_086858_", "_086859_", "_086860_", "_086861_",
  "_086866_", "_088524_", "_088784_", "_089094_", "_090658_", "_090659_",
  "_090660_", "_090661_", "_090663_", "_090664_", "_090666_", "_090668_",
  "_090669_", "_090670_", "_090671_", "_090672_", "_090673_", "_090674_",
  "_090675_", "_090676_", "_090677_", "_090678_", "_090679_", "_090680_",
  "_090681_", "_090682_", "_090683_", "_090684_", "_090685_", "_090686_",
  "_090687_", "_090688_", "_090689_", "_090690_", "_090691_", "_090692_",
  "_090693_", "_090696_", "_090697_", "_090698_", "_090699_", "_090700_",
  "_090701_", "_090702_", "_090703_", "_090704_", "_090705_", "_090706_",
  "_090707_", "_090708_", "_090709_", "_090710_", "_090711_", "_090712_",
  "_090713_", "_090714_", "_090715_", "_090716_", "_090717_", "_090718_",
  "_090719_", "_090720_", "_090721_", "_090722_", "_090723_", "_090724_",
  "_090725_", "_090726_", "_090727_", "_090728_", "_090729_", "_090730_",
  "_090731_", "_090734_", "_090735_", "_090736_", "_090737_", "_090738_",
  "_090739_", "_090740_", "_090741_", "_090742_", "_090743_", "_090744_",
  "_090745_", "_090746_", "_090747_", "_090748_", "_090749_", "_090750_",
  "_090751_", "_090752_", "_090753_", "_090770_", "_091160_", "_091161_",
  "_091162_", "_091163_", "_091165_", "_091166_", "_091168_", "_091169_",
  "_091170_", "_091171_", "_091172_", "_091173_", "_091860_", "_091874_",
  "_091875_", "_091877_", "_091878_", "_091880_", "_091881_", "_091883_",
  "_091884_", "_091885_", "_091886_", "_091887_", "_091888_", "_091889_",
  "_091890_", "_091891_", "_091892_", "_091893_", "_091894_", "_091895_",
  "_091896_", "_091897_", "_091898_", "_091899_", "_091900_", "_091901_",
  "_091902_", "_091903_", "_091904_", "_091905_", "_091906_", "_091907_",
  "_091908_", "_091909_", "_091910_", "_091915_", "_091916_", "_091917_",
  "_091918_", "_091919_", "_091920_", "_091921_", "_091922_", "_091923_",
  "_091924_", "_091925_", "_091926_", "_091927_", "_091928_", "_091929_",
  "_091930_", "_091931_", "_091932_", "_091933_", "_091934_", "_091935_",
  "_091936_", "_091937_", "_091938_", "_091939_", "_091940_", "_091941_",
  "_091942_", "_091943_", "_091944_", "_091945_", "_091946_", "_091947_",
  "_091948_", "_091949_", "_091950_", "_091951_", "_091952_", "_091953_",
  "_091954_", "_091955_", "_091956_", "_091957_", "_091958_", "_091959_",
  "_091960_", "_091961_", "_091962_", "_091963_", "_091964_", "_091966_",
  "_091967_", "_091969_", "_091970_", "_091972_", "_091973_", "_091974_",
  "_091975_", "_091976_", "_091977_", "_091978_", "_091979_", "_091980_",
  "_091981_", "_091982_", "_091983_", "_091984_", "_091985_", "_091986_",
  "_091987_", "_091988_", "_091989_", "_091990_", "_091991_", "_091992_",
  "_091993_", "_091994_", "_091995_", "_091996_", "_091997_", "_091998_",
  "_091999_", "_092001_", "_092002_", "_092005_", "_092006_", "_092007_",
  "_092008_", "_092009_", "_092010_", "_092011_", "_092012_", "_092013_",
  "_092014_", "_092015_", "_092016_", "_092017_", "_092018_", "_092019_",
  "_092020_", "_092021_", "_092022_", "_092023_", "_092024_", "_092025_",
  "_092028_", "_092029_", "_092030_", "_092031_", "_092032_", "_092033_",
  "_092034_", "_092036_", "_092037_", "_092038_", "_092039_", "_092040_",
  "_092041_", "_092042_", "_092043_", "_092044_", "_092045_", "_092046_",
  "_092047_", "_092048_", "_092049_", "_092050_", "_092051_", "_092052_",
  "_092053_", "_092054_", "_092055_", "_092056_", "_092057_", "_092058_",
  "_092059_", "_092060_", "_092061_", "_092062_", "_092063_", "_092064_",
  "_092065_", "_092066_", "_092067_", "_092068_", "_092069_", "_092070_",
  "_092071_", "_092072_", "_092073_", "_092082_", "_092083_", "_092092_",
  "_092093_", "_092094_", "_092095_", "_092096_", "_092097_", "_092098_",
  "_092099_", "_092100_", "_092101_", "_092102_", "_092103_", "_092104_",
  "_092105_", "_092106_", "_092107_", "_092108_", "_092109_", "_092110_",
  "_092111_", "_092112_", "_092113_", "_092114_", "_092115_", "_092116_",
  "_092117_", "_092120_", "_092121_", "_092122_", "_092123_", "_092124_",
  "_092127_", "_092128_", "_092129_", "_092130_", "_092131_", "_092132_",
  "_092133_", "_092134_", "_092135_", "_092136_", "_092137_", "_092138_",
  "_092139_", "_092140_", "_092141_", "_092142_", "_092143_", "_092144_",
  "_092145_", "_092146_", "_092147_", "_092148_", "_092149_", "_092150_",
  "_092151_", "_092152_", "_092153_", "_092154_", "_092155_", "_092156_",
  "_092157_", "_092158_", "_092159_", "_092160_", "_092161_", "_092162_",
  "_092163_", "_092164_", "_092165_", "_092166_", "_092167_", "_092168_",
  "_092169_", "_092170_", "_092171_", "_092172_", "_092174_", "_092175_",
  "_092176_", "_092177_", "_092178_", "_092179_", "_092180_", "_092181_",
  "_092182_", "_092183_", "_092184_", "_092185_", "_092186_", "_092187_",
  "_092384_", "_092385_", "_092386_", "_092387_", "_092388_", "_092389_",
  "_092390_", "_092391_", "_092392_", "_092393_", "_092394_", "_092395_",
  "_092396_", "_092397_", "_092398_", "_092399_", "_092400_", "_092401_",
  "_092402_", "_092403_", "_092404_", "_092405_", "_092406_", "_092407_",
  "_092408_", "_092409_", "_092469_", "_092470_", "_092471_", "_092472_",
  "_092473_", "_092474_", "_092475_", "_092476_", "_092477_", "_092478_",
  "_092479_", "_092480_", "_092481_", "_092482_", "_092483_", "_092484_",
  "_092485_", "_092486_", "_092487_", "_092488_", "_092489_", "_092490_",
  "_092491_", "_092492_", "_092493_", "_092494_", "_092495_", "_092496_",
  "rebuffer1218", "rebuffer1250", "rebuffer1260", "rebuffer1333", "rebuffer3170", "rebuffer3174",
  "rebuffer3440", "rebuffer3498", "rebuffer3499", "rebuffer3505", "rebuffer3508", "rebuffer3536",
  "rebuffer3537", "rebuffer3539", "rebuffer3605", "rebuffer3607", "rebuffer3608", "rebuffer3609",
  "rebuffer3610", "rebuffer3806", "rebuffer3923", "rebuffer4134", "rebuffer4138", "rebuffer4280",
  "rebuffer4678", "rebuffer4681", "rebuffer4885", "rebuffer4888", "rebuffer4921", "rebuffer4930",
  "rebuffer5324", "rebuffer7002", "rebuffer7005", "rebuffer7006", "rebuffer7020", "rebuffer7021",
  "rebuffer7022", "remap7949", "remap7962", "remap7963", "remap7964", "remap7965",
  "remap7966", "remap8729", "remap8733", "remap9037", "remap9038", "remap9139",
  "remap9140", "remap9141", "remap9156", "remap9157", "remap9158", "remap9159",
  "remap9160", "remap9161", "remap9162", "remap9163", "remap9173", "remap9174",
  "remap9182", "remap9183", "remap9184", "remap9185", "remap9186", "remap9187",
  "remap9188",
  # end of swept gates
]
reason = "the quick-return revision adds the CONTROL bit, the quick bit of the port lane's op in P2 (u_issue.p2_quick) and the port flop of ts_req_quick, each on a clk leaf and a scan chain, and removes the gates that only the cones replaced by the patch read"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/wqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wqm_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after the floorplan, the ECO's new flop joins one of them, and the RTL ties scan_out low"

# register port, request into the core and acknowledge back
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.bridge_req"]
reason = "four-phase request, held until the synchronised acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.core_ack"]
reason = "four-phase acknowledge, held until the synchronised request falls"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.bridge_write", "u_reg_bridge.bridge_addr", "u_reg_bridge.bridge_wdata"]
reason = "held by the bridge while the request is high, and taken by the core only on the cycle that the synchronised request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_csr.core_rdata"]
reason = "the core's read-data register has no reset and holds until the synchronised request falls, and the bridge samples it only after the synchronised acknowledge"

# resets, each synchronised in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous to both clocks, synchronised to clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register-port reset, asynchronous to both clocks, synchronised to reg_clk"
