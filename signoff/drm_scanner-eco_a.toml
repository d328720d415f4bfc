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
# with its buffers) and every register it adds, which is a new clock sink. New logic needs no entry. The stage also
# lists the antenna diodes that it swept (ANTENNA_28 to ANTENNA_30), whose removal the frozen check does not count
# as a change, so they are left out here.
[frozen]
start = "build/drm_scanner/base/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  '_45404_',
  '_45408_',
  '_45409_',
  '_45410_',
  '_45411_',
  '_45412_',
  '_45413_',
  '_45415_',
  '_45417_',
  '_45418_',
  '_45419_',
  '_45420_',
  '_45422_',
  '_45423_',
  '_45424_',
  '_45425_',
  '_45426_',
  '_45427_',
  '_45428_',
  '_45429_',
  '_45430_',
  '_45431_',
  '_45432_',
  '_45433_',
  '_45434_',
  '_45435_',
  '_45436_',
  '_45437_',
  '_45438_',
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
  '_45464_',
  '_45465_',
  '_45466_',
  '_45467_',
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
  '_46185_',
  '_46186_',
  '_46187_',
  '_46188_',
  '_46189_',
  '_46190_',
  '_46191_',
  '_46192_',
  '_46193_',
  '_46194_',
  '_46195_',
  '_46196_',
  '_46197_',
  '_46198_',
  '_46199_',
  '_46200_',
  '_46201_',
  '_46202_',
  '_46203_',
  '_46204_',
  '_46205_',
  '_46206_',
  '_46207_',
  '_46208_',
  '_46209_',
  '_46210_',
  '_46211_',
  '_46212_',
  '_46213_',
  '_46214_',
  '_46215_',
  '_46216_',
  '_46217_',
  '_46218_',
  '_46219_',
  '_46220_',
  '_46221_',
  '_46222_',
  '_46223_',
  '_46224_',
  '_46225_',
  '_46226_',
  '_46227_',
  '_46228_',
  '_46229_',
  '_46230_',
  '_46231_',
  '_46232_',
  '_46233_',
  '_46234_',
  '_46235_',
  '_46236_',
  '_46237_',
  '_46238_',
  '_46239_',
  '_46240_',
  '_46241_',
  '_46242_',
  '_46243_',
  '_46244_',
  '_46245_',
  '_46246_',
  '_46247_',
  '_46248_',
  '_46249_',
  '_46250_',
  '_49663_',
  '_49664_',
  '_49665_',
  '_49666_',
  '_49667_',
  '_49668_',
  '_49670_',
  '_49671_',
  '_49672_',
  '_49673_',
  '_49674_',
  '_49675_',
  '_49676_',
  '_49677_',
  '_49678_',
  '_49679_',
  '_49680_',
  '_49681_',
  '_49682_',
  '_49683_',
  '_49684_',
  '_49685_',
  '_49686_',
  '_49687_',
  '_49689_',
  '_49690_',
  '_49691_',
  '_49692_',
  '_49693_',
  '_49694_',
  '_49695_',
  '_49696_',
  '_49697_',
  '_49698_',
  '_49699_',
  '_49700_',
  '_49701_',
  '_49702_',
  '_49703_',
  '_49704_',
  '_49705_',
  '_49706_',
  '_49707_',
  '_49708_',
  '_49709_',
  '_49710_',
  '_49711_',
  '_49712_',
  '_49713_',
  '_49714_',
  '_49715_',
  '_49716_',
  '_49717_',
  '_49718_',
  '_49719_',
  '_49720_',
  '_49721_',
  '_49722_',
  '_49723_',
  '_49724_',
  '_49725_',
  '_49726_',
  '_49727_',
  '_49728_',
  '_49729_',
  '_49730_',
  '_49731_',
  '_49732_',
  '_49733_',
  '_49734_',
  '_49735_',
  '_49736_',
  '_49852_',
  '_49853_',
  '_49854_',
  '_49855_',
  '_49856_',
  '_49857_',
  '_49858_',
  '_49859_',
  '_49860_',
  '_49861_',
  '_49862_',
  '_49863_',
  '_49864_',
  '_49865_',
  '_49866_',
  '_49867_',
  '_49868_',
  '_49869_',
  '_49870_',
  '_49871_',
  '_49872_',
  '_49873_',
  '_49874_',
  '_49875_',
  '_49876_',
  '_49877_',
  '_49878_',
  '_49879_',
  '_49880_',
  '_49881_',
  '_49882_',
  '_49883_',
  '_49884_',
  '_49885_',
  '_49886_',
  '_49887_',
  '_49888_',
  '_49889_',
  '_49890_',
  '_49891_',
  '_49892_',
  '_49893_',
  '_49894_',
  '_49895_',
  '_49896_',
  '_49897_',
  '_49898_',
  '_49899_',
  '_49900_',
  '_49901_',
  '_49902_',
  '_49903_',
  '_49904_',
  '_49905_',
  '_49906_',
  '_49907_',
  '_49908_',
  '_49909_',
  '_49910_',
  '_49911_',
  '_49912_',
  '_49913_',
  '_49914_',
  '_49915_',
  '_49916_',
  '_49917_',
  '_49918_',
  '_49919_',
  '_49920_',
  '_49921_',
  '_63182_',
  '_63183_',
  '_63184_',
  '_63185_',
  '_63186_',
  '_63187_',
  '_63189_',
  '_63190_',
  '_63191_',
  '_63192_',
  '_63193_',
  '_63194_',
  '_63195_',
  '_63196_',
  '_63197_',
  '_63198_',
  '_63199_',
  '_63200_',
  '_63201_',
  '_63202_',
  '_63203_',
  '_63204_',
  '_63205_',
  '_63206_',
  '_63207_',
  '_63208_',
  '_63209_',
  '_63210_',
  '_63211_',
  '_63212_',
  '_63213_',
  '_63214_',
  '_63215_',
  '_63216_',
  '_63217_',
  '_63218_',
  '_63219_',
  '_63220_',
  '_63221_',
  '_63222_',
  '_63223_',
  '_63224_',
  '_63225_',
  '_63226_',
  '_63227_',
  '_63228_',
  '_63229_',
  '_63230_',
  '_63231_',
  '_63232_',
  '_63233_',
  '_63234_',
  '_63235_',
  '_63236_',
  '_63237_',
  '_63238_',
  '_63239_',
  '_63240_',
  '_63241_',
  '_63242_',
  '_63243_',
  '_63244_',
  '_63245_',
  '_63246_',
  '_63247_',
  '_63248_',
  '_63249_',
  '_63250_',
  '_63251_',
  '_63252_',
  '_63253_',
  '_63258_',
  '_63259_',
  '_63260_',
  '_63261_',
  '_63262_',
  '_63263_',
  '_63264_',
  '_63265_',
  '_63266_',
  '_63267_',
  '_63268_',
  '_63269_',
  '_63270_',
  '_63271_',
  '_63272_',
  '_63273_',
  '_63274_',
  '_63275_',
  '_63276_',
  '_63277_',
  '_63278_',
  '_63279_',
  '_63280_',
  '_63281_',
  '_63282_',
  '_63283_',
  '_63284_',
  '_63285_',
  '_63286_',
  '_63287_',
  '_63288_',
  '_63289_',
  '_63290_',
  '_63291_',
  '_63292_',
  '_63293_',
  '_63294_',
  '_63295_',
  '_63296_',
  '_63297_',
  '_63298_',
  '_63299_',
  '_63300_',
  '_63301_',
  '_63302_',
  '_63303_',
  '_63304_',
  '_63305_',
  '_63306_',
  '_63307_',
  '_63308_',
  '_63309_',
  '_63310_',
  '_63311_',
  '_63312_',
  '_63313_',
  '_63314_',
  '_63315_',
  '_63316_',
  '_63317_',
  '_63318_',
  '_63319_',
  '_63320_',
  '_63321_',
  '_63322_',
  '_63323_',
  '_67177_',
  '_67178_',
  '_67179_',
  '_67180_',
  '_67181_',
  '_67182_',
  '_67183_',
  '_67184_',
  '_67185_',
  '_67186_',
  '_67187_',
  '_67188_',
  '_67189_',
  '_67190_',
  '_67191_',
  '_67192_',
  '_67193_',
  '_67194_',
  '_67195_',
  '_67196_',
  '_67197_',
  '_67198_',
  '_67200_',
  '_67201_',
  '_67202_',
  '_67203_',
  '_67204_',
  '_67205_',
  '_67206_',
  '_67207_',
  '_67208_',
  '_67209_',
  '_67210_',
  '_67211_',
  '_67212_',
  '_67213_',
  '_67214_',
  '_67215_',
  '_67216_',
  '_67217_',
  '_67218_',
  '_67219_',
  '_67220_',
  '_67221_',
  '_67222_',
  '_67223_',
  '_67224_',
  '_67225_',
  '_67226_',
  '_67227_',
  '_67228_',
  '_67229_',
  '_67230_',
  '_67231_',
  '_67232_',
  '_67233_',
  '_67234_',
  '_67235_',
  '_67236_',
  '_67237_',
  '_67238_',
  '_67239_',
  '_67240_',
  '_67241_',
  '_67242_',
  '_67243_',
  '_67244_',
  '_67245_',
  '_67246_',
  '_67247_',
  '_67723_',
  '_67724_',
  '_67725_',
  '_67726_',
  '_67727_',
  '_67728_',
  '_67729_',
  '_67730_',
  '_67731_',
  '_67732_',
  '_67733_',
  '_67734_',
  '_67735_',
  '_67736_',
  '_67737_',
  '_67738_',
  '_67739_',
  '_67740_',
  '_67741_',
  '_67742_',
  '_67743_',
  '_67744_',
  '_67745_',
  '_67746_',
  '_67747_',
  '_67748_',
  '_67749_',
  '_67750_',
  '_67751_',
  '_67752_',
  '_67753_',
  '_67754_',
  '_67755_',
  '_67756_',
  '_67757_',
  '_67758_',
  '_67759_',
  '_67760_',
  '_67761_',
  '_67762_',
  '_67763_',
  '_67764_',
  '_67765_',
  '_67766_',
  '_67767_',
  '_67768_',
  '_67769_',
  '_67770_',
  '_67771_',
  '_67772_',
  '_67773_',
  '_67774_',
  '_67775_',
  '_67776_',
  '_67777_',
  '_67778_',
  '_67779_',
  '_67780_',
  '_67781_',
  '_67782_',
  '_67783_',
  '_67784_',
  '_67785_',
  '_67786_',
  '_67787_',
  '_67788_',
  '_67789_',
  '_67790_',
  '_67791_',
  '_67792_',
  '_67793_',
  '_67794_',
  '_67795_',
  '_67796_',
  '_67797_',
  '_67798_',
  '_67799_',
  '_67800_',
  '_67801_',
  '_67802_',
  '_67803_',
  '_67804_',
  '_67805_',
  '_67806_',
  '_67807_',
  '_67808_',
  '_67809_',
  '_67810_',
  '_67811_',
  '_67812_',
  '_67813_',
  '_67814_',
  '_67815_',
  '_67816_',
  '_67817_',
  '_67818_',
  '_67819_',
  '_67820_',
  '_67821_',
  '_67822_',
  '_67823_',
  '_67824_',
  '_67825_',
  '_67826_',
  '_67827_',
  '_67828_',
  '_67829_',
  '_67830_',
  '_67831_',
  '_67832_',
  '_67833_',
  '_67834_',
  '_67835_',
  '_67836_',
  '_67837_',
  '_67838_',
  '_67839_',
  '_67840_',
  '_67841_',
  '_67842_',
  '_67843_',
  '_67844_',
  '_67845_',
  '_67846_',
  '_67847_',
  '_67848_',
  '_67849_',
  '_67850_',
  '_67851_',
  '_67852_',
  '_67853_',
  '_67854_',
  '_72319_',
  '_72320_',
  '_73628_',
  '_73629_',
  '_73631_',
  '_73632_',
  '_73633_',
  '_73635_',
  '_73636_',
  '_73637_',
  '_73639_',
  '_73640_',
  '_73641_',
  '_73643_',
  '_73644_',
  '_73753_',
  '_73754_',
  '_73755_',
  '_73756_',
  '_73758_',
  '_73759_',
  '_73760_',
  '_73761_',
  '_73762_',
  '_73763_',
  '_73764_',
  '_73765_',
  '_74412_',
  '_74413_',
  '_74414_',
  '_74415_',
  '_74416_',
  '_74417_',
  '_74418_',
  '_74419_',
  '_74420_',
  '_74421_',
  '_74422_',
  '_74423_',
  '_74424_',
  '_74425_',
  '_74426_',
  '_74427_',
  '_74428_',
  '_74429_',
  '_74430_',
  '_74431_',
  '_74432_',
  '_74433_',
  '_74434_',
  '_74435_',
  '_74436_',
  '_74437_',
  '_74438_',
  '_74439_',
  '_74440_',
  '_74441_',
  '_74442_',
  '_74443_',
  '_74444_',
  '_74445_',
  '_74446_',
  '_74447_',
  '_74448_',
  '_74449_',
  '_74450_',
  '_74451_',
  '_74452_',
  '_74453_',
  '_74454_',
  '_74455_',
  '_74456_',
  '_74457_',
  '_74458_',
  '_74459_',
  '_74460_',
  '_74461_',
  '_74462_',
  '_74463_',
  '_74464_',
  '_74465_',
  '_74466_',
  '_74467_',
  '_74468_',
  '_74469_',
  '_74470_',
  '_74471_',
  '_74472_',
  '_74473_',
  '_74474_',
  '_74475_',
  '_74476_',
  '_74477_',
  '_76276_',
  '_76308_',
  '_76309_',
  '_76310_',
  '_76311_',
  '_76312_',
  '_76313_',
  '_76314_',
  '_76315_',
  '_76316_',
  '_76317_',
  '_76318_',
  '_76319_',
  '_76320_',
  '_76321_',
  '_76322_',
  '_76323_',
  '_76324_',
  '_76325_',
  '_76326_',
  '_76327_',
  '_76328_',
  '_76329_',
  '_76330_',
  '_76331_',
  '_76332_',
  '_76333_',
  '_76334_',
  '_76335_',
  '_76336_',
  '_76337_',
  '_76338_',
  '_76339_',
  '_76340_',
  '_76341_',
  '_76342_',
  '_76343_',
  '_76344_',
  '_76494_',
  '_76495_',
  '_77518_',
  'clkbuf_0__38310_',
  'clkbuf_2_0_0__38310_',
  'clkbuf_2_1_0__38310_',
  'clkbuf_2_2_0__38310_',
  'clkbuf_2_3_0__38310_',
  'hold18889',
  'hold19056',
  'hold19325',
  'hold19474',
  'place8162',
  'place8163',
  'place8164',
  'place8165',
  'place8174',
  'place8612',
  'place8613',
  'place8614',
  'place8616',
  'place8617',
  'place8618',
  'place8619',
  'place8620',
  'place8621',
  'place8622',
  'place8623',
  'place8624',
  'place8625',
  'place8626',
  'place8627',
  'place8628',
  'place8629',
  'place8631',
  'place8632',
  'place8634',
  'place8635',
  'place8636',
  'place8637',
  'place8638',
  'place8639',
  'place8640',
  'place8641',
  'place8642',
  'place8643',
  'place8644',
  'place8645',
  'place8646',
  'place8647',
  'place8648',
  'place8649',
  'place8650',
  'place8651',
  'place8652',
  'place8653',
  'place8654',
  'place8655',
  'place8656',
  'place8657',
  'place8658',
  'place8659',
  'place8660',
  'place8661',
  'place8663',
  'place8664',
  'place8665',
  'place8666',
  'place8667',
  'place8668',
  'place8669',
  'place8670',
  'place8671',
  'place8672',
  'place8673',
  'place8674',
  'place8675',
  'place8676',
  'place8677',
  'place8680',
  'place8681',
  'place8682',
  'place8683',
  'place8684',
  'place8685',
  'place8686',
  'place8687',
  'place8688',
  'place8689',
  'place9307',
  'place9308',
  'place9309',
  'place9310',
  'place9311',
  'place9312',
  'place9313',
  'place9314',
  'place9315',
  'place9316',
  'place9317',
  'place9318',
  'place9319',
  'place9320',
  'place9321',
  'place9322',
  'place9323',
  'place9324',
  'place9325',
  'place9326',
  'place9327',
  'place9328',
  'place9329',
  'place9330',
  'place9331',
  'place9332',
  'place9333',
  'place9334',
  'place9335',
  'place9336',
  'place9337',
  'place9338',
  'place9339',
  'place9340',
  'place9341',
  'place9342',
  'place9343',
  'place9344',
  'place9345',
  'place9346',
  'place9347',
  'place9474',
  'place9475',
  'place9476',
  'place9477',
  'place9478',
  'place9479',
  'place9480',
  'place9481',
  'place9482',
  'place9483',
  'u_viterbi.u_traceback.best_metric\[0\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[0\]$_DFF_P__16400',
  'u_viterbi.u_traceback.best_metric\[1\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[1\]$_DFF_P__16401',
  'u_viterbi.u_traceback.best_metric\[2\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[2\]$_DFF_P__16402',
  'u_viterbi.u_traceback.best_metric\[3\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[3\]$_DFF_P__16403',
  'u_viterbi.u_traceback.best_metric\[4\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[4\]$_DFF_P__16404',
  'u_viterbi.u_traceback.best_metric\[5\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[5\]$_DFF_P__16405',
  'u_viterbi.u_traceback.best_metric\[6\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[6\]$_DFF_P__16406',
  'u_viterbi.u_traceback.best_metric\[7\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[7\]$_DFF_P__16407',
  'u_viterbi.u_traceback.best_metric\[8\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[8\]$_DFF_P__16408',
  'u_viterbi.u_traceback.best_metric\[9\]$_DFF_P_',
  'u_viterbi.u_traceback.best_metric\[9\]$_DFF_P__16409',
  'u_viterbi.u_traceback.best_state\[0\]$_DFF_P_',
  'u_viterbi.u_traceback.best_state\[0\]$_DFF_P__16410',
  'u_viterbi.u_traceback.best_state\[1\]$_DFF_P_',
  'u_viterbi.u_traceback.best_state\[1\]$_DFF_P__16411',
  'u_viterbi.u_traceback.best_state\[2\]$_DFF_P_',
  'u_viterbi.u_traceback.best_state\[2\]$_DFF_P__16412',
  'u_viterbi.u_traceback.best_state\[3\]$_DFF_P_',
  'u_viterbi.u_traceback.best_state\[3\]$_DFF_P__16413',
  'u_viterbi.u_traceback.best_state\[4\]$_DFF_P_',
  'u_viterbi.u_traceback.best_state\[4\]$_DFF_P__16414',
  'u_viterbi.u_traceback.best_state\[5\]$_DFF_P_',
  'u_viterbi.u_traceback.best_state\[5\]$_DFF_P__16415',
  'u_viterbi.u_traceback.start_state\[0\]$_DFFE_PN0P_',
  'u_viterbi.u_traceback.start_state\[1\]$_DFFE_PN0P_',
  'u_viterbi.u_traceback.start_state\[2\]$_DFFE_PN0P_',
  'u_viterbi.u_traceback.start_state\[3\]$_DFFE_PN0P_',
  'u_viterbi.u_traceback.start_state\[4\]$_DFFE_PN0P_',
  'u_viterbi.u_traceback.start_state\[5\]$_DFFE_PN0P_',
]
reason = "the functional ECO adds the patched logic and new registers in free sites and removes logic left without load; every other cell stays in place"

# At most 1% of the base's 62,357 placed cells may move; cells added and nets rerouted are recorded
[[goal]]
figure = "cells_moved"
max = 623

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
