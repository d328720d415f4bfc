include = ["signoff/drm_scanner.limits.toml", "signoff/drm_scanner_power.toml"]
name = "drm_scanner-eco_a"

# The copy that eco/make_copy.sh eco_a builds
design = "build/src/eco_a/design.json"

[vars]
revision = "eco_a"

[[mode]]
name = "func"
sdc = ["constraints/drm_scanner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drm_scanner_shift.sdc"]

# Budgets for ports that the specification leaves free in a mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.774]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.245]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 18.0]

# The extra rules run on one core for over an hour on this die; a release run leaves them out as well
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the flow after synthesis; the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.read_gray", "u_capture.u_write_pointer_sync.async_in", "u_corrections.acknowledge", "u_corrections.request", "u_ring_node.acknowledge", "u_ring_node.request"]
reason = "Gray pointers of the sample FIFO and the four-phase request and acknowledge of the corrections and register handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_capture.fifo_entry"]
reason = "FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_corrections.held_*", "u_ring_node.held_*", "u_ring_node.read_value"]
reason = "held words are taken only after the synchronized request or acknowledge rises, and stay stable until the handshake has returned to idle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sample_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset, asynchronous at its port, reaches only the D input of two-stage synchronizers, which assert and release it at their second edge in every domain it reaches"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "sample_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the port reset straight through, and the tester holds it released during shift"

# Throughput of the trellis over the bench's workload run
[[goal]]
figure = "bench_min_trellis_steps_per_kcycle"
min = 495

# Faults special to this design
[[fault]]
patch = "tests/faults/eco_a_ecc_wrong_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_a_no_start_advantage.patch"
fails = "bench"

[[fault]]
name = "event_last_unreset"
patch = "tests/faults/eco_a_event_last_unreset.patch"
command = "RTL_DIR=build/src/eco_a/rtl sh tests/fourstate/run.sh"
says = "FAIL m_axis_event_tlast"

# Netlist and layout of the revision
[files]
synth = "build/drm_scanner/$revision/synth.v"
odb = "build/drm_scanner/$revision/final.odb"
gds = "build/drm_scanner/$revision/final.gds"

# Layout held from the revision before
# The ECO stage writes the exceptions to build/drm_scanner/$revision/frozen_except.toml: every cell it removes
# (dropped registers, the logic that only they or the replaced inputs read, and a clock gate left without sinks
# with its buffers) and every register it adds, which is a new clock sink. New logic needs no entry.
[frozen]
start = "build/drm_scanner/base/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  '_45425_',
  '_45428_',
  '_45430_',
  '_45431_',
  '_45432_',
  '_45433_',
  '_45434_',
  '_45435_',
  '_45436_',
  '_45437_',
  '_45439_',
  '_45440_',
  '_45441_',
  '_45442_',
  '_45443_',
  '_45444_',
  '_45445_',
  '_45446_',
  '_45447_',
  '_45448_',
  '_45449_',
  '_45450_',
  '_45451_',
  '_45452_',
  '_45453_',
  '_45454_',
  '_45455_',
  '_45456_',
  '_45457_',
  '_45458_',
  '_45459_',
  '_45460_',
  '_45461_',
  '_45462_',
  '_45463_',
  '_45464_',
  '_45465_',
  '_45466_',
  '_45468_',
  '_45469_',
  '_45470_',
  '_45471_',
  '_45472_',
  '_45473_',
  '_45474_',
  '_45475_',
  '_45476_',
  '_45477_',
  '_45478_',
  '_45479_',
  '_45480_',
  '_45481_',
  '_45482_',
  '_45483_',
  '_45484_',
  '_45485_',
  '_45486_',
  '_45488_',
  '_45489_',
  '_45490_',
  '_45491_',
  '_45492_',
  '_45493_',
  '_45494_',
  '_45495_',
  '_45496_',
  '_45497_',
  '_45498_',
  '_45499_',
  '_45500_',
  '_45501_',
  '_45502_',
  '_45503_',
  '_45504_',
  '_50967_',
  '_50968_',
  '_50969_',
  '_50970_',
  '_50971_',
  '_50972_',
  '_50973_',
  '_50974_',
  '_50975_',
  '_50976_',
  '_50977_',
  '_50978_',
  '_50979_',
  '_50980_',
  '_50981_',
  '_50982_',
  '_50983_',
  '_50984_',
  '_50985_',
  '_50986_',
  '_50987_',
  '_50988_',
  '_50989_',
  '_50990_',
  '_50991_',
  '_50992_',
  '_50993_',
  '_50994_',
  '_50995_',
  '_50996_',
  '_50997_',
  '_50998_',
  '_50999_',
  '_51000_',
  '_51001_',
  '_51002_',
  '_51003_',
  '_51004_',
  '_51005_',
  '_51006_',
  '_51007_',
  '_51008_',
  '_51009_',
  '_51010_',
  '_51011_',
  '_51012_',
  '_51013_',
  '_51014_',
  '_51015_',
  '_51016_',
  '_51017_',
  '_51018_',
  '_51019_',
  '_51020_',
  '_51021_',
  '_51022_',
  '_51023_',
  '_51024_',
  '_51025_',
  '_51026_',
  '_51027_',
  '_51028_',
  '_51029_',
  '_51030_',
  '_51031_',
  '_51032_',
  '_51033_',
  '_65737_',
  '_65738_',
  '_65739_',
  '_65740_',
  '_65741_',
  '_65742_',
  '_65743_',
  '_65744_',
  '_65745_',
  '_65746_',
  '_65747_',
  '_65748_',
  '_65749_',
  '_65750_',
  '_65751_',
  '_65752_',
  '_65753_',
  '_65754_',
  '_65755_',
  '_65756_',
  '_65757_',
  '_65758_',
  '_65759_',
  '_65760_',
  '_65761_',
  '_65762_',
  '_65763_',
  '_65764_',
  '_65765_',
  '_65766_',
  '_65767_',
  '_65768_',
  '_65769_',
  '_65770_',
  '_65771_',
  '_65772_',
  '_65773_',
  '_65774_',
  '_65775_',
  '_65776_',
  '_65777_',
  '_65778_',
  '_65779_',
  '_65780_',
  '_65781_',
  '_65782_',
  '_65783_',
  '_65784_',
  '_65785_',
  '_65786_',
  '_65787_',
  '_65788_',
  '_65789_',
  '_65790_',
  '_65791_',
  '_65792_',
  '_65793_',
  '_65794_',
  '_65795_',
  '_65796_',
  '_65797_',
  '_65798_',
  '_65799_',
  '_65800_',
  '_65801_',
  '_65802_',
  '_65803_',
  '_65804_',
  '_65805_',
  '_65806_',
  '_65807_',
  '_65808_',
  '_65809_',
  '_65810_',
  '_65811_',
  '_65812_',
  '_65813_',
  '_65814_',
  '_65815_',
  '_65816_',
  '_65817_',
  '_65818_',
  '_65819_',
  '_65820_',
  '_65821_',
  '_65822_',
  '_65823_',
  '_65824_',
  '_65825_',
  '_65826_',
  '_65827_',
  '_65828_',
  '_65829_',
  '_65830_',
  '_65831_',
  '_65832_',
  '_65833_',
  '_65834_',
  '_65835_',
  '_65836_',
  '_65837_',
  '_65838_',
  '_65839_',
  '_65840_',
  '_65841_',
  '_65842_',
  '_65843_',
  '_65844_',
  '_65845_',
  '_65846_',
  '_65847_',
  '_65848_',
  '_65849_',
  '_65850_',
  '_65851_',
  '_65852_',
  '_65853_',
  '_65854_',
  '_65855_',
  '_65856_',
  '_65857_',
  '_65858_',
  '_65859_',
  '_65860_',
  '_65861_',
  '_65862_',
  '_65863_',
  '_65864_',
  '_65865_',
  '_65866_',
  '_65867_',
  '_65868_',
  '_65869_',
  '_65870_',
  '_65871_',
  '_65872_',
  '_65873_',
  '_65874_',
  '_65875_',
  '_65876_',
  '_65877_',
  '_65878_',
  '_65879_',
  '_65880_',
  '_65881_',
  '_65882_',
  '_65883_',
  '_65884_',
  '_65885_',
  '_65886_',
  '_65887_',
  '_65888_',
  '_65889_',
  '_65890_',
  '_65891_',
  '_65892_',
  '_65893_',
  '_65894_',
  '_65895_',
  '_65896_',
  '_65897_',
  '_65898_',
  '_65899_',
  '_65900_',
  '_65901_',
  '_65902_',
  '_65903_',
  '_65904_',
  '_65905_',
  '_65906_',
  '_65907_',
  '_65908_',
  '_65909_',
  '_65910_',
  '_65911_',
  '_65912_',
  '_65913_',
  '_65914_',
  '_65915_',
  '_65916_',
  '_65917_',
  '_65918_',
  '_65919_',
  '_65920_',
  '_65921_',
  '_65922_',
  '_65923_',
  '_65924_',
  '_65925_',
  '_65926_',
  '_65927_',
  '_65928_',
  '_65929_',
  '_65930_',
  '_65931_',
  '_65932_',
  '_65933_',
  '_65934_',
  '_65935_',
  '_65936_',
  '_65937_',
  '_65938_',
  '_65939_',
  '_65940_',
  '_65941_',
  '_65942_',
  '_65943_',
  '_65944_',
  '_65945_',
  '_65946_',
  '_65947_',
  '_65948_',
  '_65949_',
  '_65950_',
  '_65951_',
  '_65952_',
  '_65953_',
  '_65954_',
  '_65955_',
  '_65956_',
  '_65957_',
  '_65958_',
  '_65959_',
  '_65960_',
  '_65961_',
  '_65962_',
  '_65963_',
  '_65964_',
  '_65965_',
  '_65966_',
  '_65967_',
  '_65968_',
  '_65969_',
  '_65970_',
  '_65971_',
  '_65972_',
  '_65973_',
  '_65974_',
  '_65975_',
  '_65976_',
  '_65977_',
  '_65978_',
  '_65979_',
  '_65980_',
  '_65981_',
  '_65982_',
  '_65983_',
  '_65984_',
  '_65985_',
  '_65986_',
  '_65987_',
  '_65988_',
  '_65989_',
  '_65990_',
  '_65991_',
  '_65992_',
  '_65993_',
  '_65994_',
  '_65995_',
  '_65996_',
  '_65997_',
  '_65998_',
  '_65999_',
  '_66000_',
  '_66001_',
  '_66002_',
  '_66003_',
  '_66004_',
  '_66005_',
  '_66006_',
  '_66007_',
  '_66008_',
  '_66009_',
  '_66010_',
  '_66011_',
  '_66012_',
  '_66013_',
  '_66014_',
  '_66015_',
  '_66016_',
  '_66017_',
  '_66018_',
  '_66019_',
  '_66020_',
  '_66021_',
  '_66022_',
  '_66023_',
  '_66024_',
  '_66025_',
  '_66026_',
  '_66027_',
  '_66028_',
  '_66029_',
  '_66030_',
  '_66031_',
  '_66032_',
  '_66033_',
  '_66034_',
  '_66035_',
  '_66036_',
  '_66037_',
  '_66038_',
  '_66039_',
  '_66040_',
  '_66041_',
  '_66042_',
  '_66043_',
  '_66044_',
  '_66045_',
  '_66046_',
  '_66047_',
  '_66048_',
  '_66049_',
  '_66050_',
  '_66051_',
  '_66052_',
  '_66053_',
  '_66054_',
  '_66055_',
  '_66056_',
  '_66057_',
  '_66058_',
  '_66059_',
  '_66060_',
  '_66061_',
  '_66062_',
  '_66063_',
  '_66064_',
  '_66065_',
  '_66066_',
  '_66067_',
  '_66068_',
  '_66069_',
  '_66070_',
  '_66071_',
  '_66072_',
  '_66073_',
  '_66074_',
  '_66075_',
  '_66076_',
  '_66077_',
  '_66078_',
  '_66079_',
  '_66080_',
  '_66081_',
  '_66082_',
  '_66083_',
  '_66084_',
  '_66085_',
  '_66086_',
  '_66087_',
  '_66088_',
  '_66089_',
  '_66090_',
  '_66091_',
  '_66092_',
  '_66093_',
  '_66094_',
  '_66095_',
  '_66096_',
  '_66097_',
  '_66098_',
  '_66099_',
  '_66100_',
  '_66101_',
  '_66102_',
  '_66103_',
  '_66104_',
  '_66105_',
  '_66106_',
  '_66107_',
  '_66108_',
  '_66109_',
  '_66110_',
  '_66111_',
  '_66112_',
  '_66113_',
  '_66114_',
  '_66115_',
  '_66116_',
  '_66117_',
  '_66118_',
  '_66119_',
  '_66120_',
  '_66121_',
  '_66122_',
  '_66123_',
  '_66124_',
  '_66125_',
  '_66126_',
  '_66127_',
  '_66128_',
  '_66129_',
  '_66130_',
  '_66131_',
  '_66132_',
  '_66133_',
  '_66134_',
  '_66135_',
  '_66136_',
  '_66137_',
  '_66138_',
  '_66139_',
  '_66140_',
  '_66141_',
  '_66142_',
  '_66143_',
  '_66144_',
  '_66145_',
  '_66146_',
  '_66147_',
  '_66148_',
  '_66149_',
  '_66150_',
  '_66151_',
  '_66152_',
  '_66153_',
  '_66154_',
  '_66155_',
  '_66156_',
  '_66157_',
  '_66158_',
  '_66159_',
  '_66160_',
  '_66161_',
  '_66162_',
  '_66163_',
  '_66164_',
  '_66165_',
  '_66166_',
  '_66167_',
  '_66168_',
  '_66169_',
  '_66170_',
  '_66171_',
  '_66172_',
  '_66173_',
  '_66174_',
  '_66175_',
  '_66176_',
  '_66177_',
  '_66178_',
  '_66179_',
  '_66180_',
  '_66181_',
  '_66182_',
  '_66183_',
  '_66184_',
  '_66185_',
  '_66186_',
  '_66187_',
  '_66188_',
  '_66189_',
  '_66190_',
  '_66191_',
  '_66192_',
  '_66193_',
  '_66194_',
  '_66195_',
  '_66196_',
  '_66197_',
  '_66198_',
  '_66199_',
  '_66200_',
  '_66201_',
  '_66202_',
  '_66203_',
  '_66204_',
  '_66205_',
  '_71480_',
  '_71481_',
  '_72797_',
  '_72798_',
  '_72800_',
  '_72801_',
  '_72802_',
  '_72804_',
  '_72805_',
  '_72806_',
  '_72808_',
  '_72809_',
  '_72810_',
  '_72812_',
  '_72813_',
  '_72921_',
  '_72922_',
  '_72923_',
  '_72924_',
  '_72926_',
  '_72927_',
  '_72928_',
  '_72929_',
  '_72930_',
  '_72931_',
  '_72932_',
  '_72933_',
  '_73556_',
  '_73557_',
  '_73558_',
  '_73559_',
  '_73560_',
  '_73561_',
  '_73562_',
  '_73563_',
  '_73564_',
  '_73565_',
  '_73566_',
  '_73567_',
  '_73568_',
  '_73569_',
  '_73570_',
  '_73571_',
  '_73572_',
  '_73573_',
  '_73574_',
  '_73575_',
  '_73576_',
  '_73577_',
  '_73578_',
  '_73579_',
  '_73580_',
  '_73581_',
  '_73582_',
  '_73583_',
  '_73584_',
  '_73585_',
  '_73586_',
  '_73587_',
  '_73588_',
  '_73589_',
  '_73590_',
  '_73591_',
  '_73592_',
  '_73593_',
  '_73594_',
  '_73595_',
  '_73596_',
  '_73597_',
  '_73598_',
  '_73599_',
  '_73600_',
  '_73601_',
  '_73602_',
  '_73603_',
  '_73604_',
  '_73605_',
  '_73606_',
  '_73607_',
  '_73608_',
  '_73609_',
  '_73610_',
  '_73611_',
  '_73612_',
  '_73613_',
  '_73614_',
  '_73615_',
  '_73616_',
  '_73617_',
  '_73618_',
  '_73619_',
  '_73620_',
  '_73621_',
  '_73622_',
  '_73623_',
  '_75637_',
  '_75670_',
  '_75671_',
  '_75672_',
  '_75673_',
  '_75674_',
  '_75675_',
  '_75676_',
  '_75677_',
  '_75678_',
  '_75679_',
  '_75680_',
  '_75681_',
  '_75682_',
  '_75683_',
  '_75684_',
  '_75685_',
  '_75686_',
  '_75687_',
  '_75688_',
  '_75689_',
  '_75690_',
  '_75691_',
  '_75692_',
  '_75693_',
  '_75694_',
  '_75695_',
  '_75696_',
  '_75697_',
  '_75698_',
  '_75699_',
  '_75700_',
  '_75701_',
  '_75847_',
  '_75848_',
  '_76810_',
  'clkbuf_0__37954_',
  'clkbuf_2_0__f__37954_',
  'clkbuf_2_1__f__37954_',
  'clkbuf_2_2__f__37954_',
  'clkbuf_2_3__f__37954_',
  'hold18714',
  'hold18730',
  'hold18880',
  'hold19030',
  'hold19323',
  'place7901',
  'place7902',
  'place7903',
  'place7904',
  'place7905',
  'place7906',
  'place7907',
  'place7908',
  'place7909',
  'place7910',
  'place7911',
  'place7912',
  'place7913',
  'place7914',
  'place7915',
  'place7916',
  'place7917',
  'place7918',
  'place7919',
  'place7920',
  'place7921',
  'place7922',
  'place7923',
  'place7924',
  'place7925',
  'place7926',
  'place7927',
  'place7928',
  'place8185',
  'place8186',
  'place8187',
  'place8188',
  'place8189',
  'place8190',
  'place8191',
  'place8192',
  'place8193',
  'place8194',
  'place8195',
  'place8196',
  'place8197',
  'place8198',
  'place8199',
  'place8200',
  'place8201',
  'place8202',
  'place8203',
  'place8204',
  'place8205',
  'place8206',
  'place8208',
  'place8210',
  'place8211',
  'place8212',
  'place8213',
  'place8214',
  'place8216',
  'place8217',
  'place8218',
  'place8219',
  'place8220',
  'place8221',
  'place8222',
  'place8223',
  'place8224',
  'place8225',
  'place8226',
  'place8227',
  'place8228',
  'place8229',
  'place8230',
  'place8231',
  'place8232',
  'place8233',
  'place8234',
  'place8235',
  'place8236',
  'place8237',
  'place8238',
  'place8239',
  'place8240',
  'place8241',
  'place8889',
  'place8891',
  'place8892',
  'place8893',
  'place8895',
  'place8896',
  'place8897',
  'place8898',
  'place8899',
  'place8901',
  'place8902',
  'place8903',
  'place8905',
  'place8906',
  'place8907',
  'place8908',
  'place8909',
  'place8910',
  'place8911',
  'place8912',
  'place8913',
  'place8914',
  'place8915',
  'place8916',
  'place8917',
  'place8918',
  'place8919',
  'place8920',
  'place8921',
  'place8922',
  'place8923',
  'place8924',
  'place8925',
  'place8926',
  'place8927',
  'place8928',
  'place8929',
  'place8930',
  'place8931',
  'place8932',
  'place8933',
  'place8934',
  'place8935',
  'place9061',
  'place9062',
  'place9063',
  'place9064',
  'place9068',
  'place9069',
  'place9070',
  'place9071',
  'u_viterbi.u_traceback.best_metric\[0\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[0\]$_DFF_P__16220',
  'u_viterbi.u_traceback.best_metric\[1\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[1\]$_DFF_P__16221',
  'u_viterbi.u_traceback.best_metric\[2\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[2\]$_DFF_P__16222',
  'u_viterbi.u_traceback.best_metric\[3\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[3\]$_DFF_P__16223',
  'u_viterbi.u_traceback.best_metric\[4\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[4\]$_DFF_P__16224',
  'u_viterbi.u_traceback.best_metric\[5\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[5\]$_DFF_P__16225',
  'u_viterbi.u_traceback.best_metric\[6\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[6\]$_DFF_P__16226',
  'u_viterbi.u_traceback.best_metric\[7\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[7\]$_DFF_P__16227',
  'u_viterbi.u_traceback.best_metric\[8\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[8\]$_DFF_P__16228',
  'u_viterbi.u_traceback.best_metric\[9\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[9\]$_DFF_P__16229',
  'u_viterbi.u_traceback.best_state\[0\]$_DFF_P_',
  'u_viterbi.u_traceback.best_state\[0\]$_DFF_P__16230',
  'u_viterbi.u_traceback.best_state\[1\]$_DFF_P_',
  'u_viterbi.u_traceback.best_state\[1\]$_DFF_P__16231',
  'u_viterbi.u_traceback.best_state\[2\]$_DFF_P_',
  'u_viterbi.u_traceback.best_state\[2\]$_DFF_P__16232',
  'u_viterbi.u_traceback.best_state\[3\]$_DFF_P_',
  'u_viterbi.u_traceback.best_state\[3\]$_DFF_P__16233',
  'u_viterbi.u_traceback.best_state\[4\]$_DFF_P_',
  'u_viterbi.u_traceback.best_state\[4\]$_DFF_P__16234',
  'u_viterbi.u_traceback.best_state\[5\]$_DFF_P_',
  'u_viterbi.u_traceback.best_state\[5\]$_DFF_P__16235',
  'u_viterbi.u_traceback.start_state\[0\]$_DFFE_PN0P_',
  'u_viterbi.u_traceback.start_state\[1\]$_DFFE_PN0P_',
  'u_viterbi.u_traceback.start_state\[2\]$_DFFE_PN0P_',
  'u_viterbi.u_traceback.start_state\[3\]$_DFFE_PN0P_',
  'u_viterbi.u_traceback.start_state\[4\]$_DFFE_PN0P_',
  'u_viterbi.u_traceback.start_state\[5\]$_DFFE_PN0P_',
]
reason = "the functional ECO adds the patched logic and new registers in free sites and removes logic left without load; every other cell stays in place"

# At most 1% of the base's 61,861 placed cells may move; cells added and nets rerouted are recorded
[[goal]]
figure = "cells_moved"
max = 618

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
