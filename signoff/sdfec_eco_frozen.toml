# written by eco/frozen.py from the routed 1.0 and 1.1 DEF files: 894 cells added, 631 removed, 0 resized, 0 moved
[frozen]
start = "build/flow/final/sdfec.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the cells named are the gates of the 1.0 read path and register decode that the LAST_STATUS change leaves without a load, and the u_axi.last_status flops, which are the clock tree's added sinks; eco/cones.py gives the patch, and runs/11_eco_last_status.rst the record"
except = [
  "u_axi.last_status*",
  "_67029_",
  "_67030_",
  "_67031_",
  "_67032_",
  "_67033_",
  "_67034_",
  "_67035_",
  "_67036_",
  "_67037_",
  "_67038_",
  "_67039_",
  "_67040_",
  "_67041_",
  "_67042_",
  "_67043_",
  "_67044_",
  "_67046_",
  "_67047_",
  "_67048_",
  "_67049_",
  "_67051_",
  "_67052_",
  "_67053_",
  "_67054_",
  "_67055_",
  "_67056_",
  "_67057_",
  "_67059_",
  "_67060_",
  "_67061_",
  "_67062_",
  "_67063_",
  "_67066_",
  "_67068_",
  "_67069_",
  "_67071_",
  "_67072_",
  "_67073_",
  "_67074_",
  "_67075_",
  "_67078_",
  "_67079_",
  "_67082_",
  "_67084_",
  "_67086_",
  "_67087_",
  "_67088_",
  "_67089_",
  "_67090_",
  "_67092_",
  "_67093_",
  "_67094_",
  "_67095_",
  "_67096_",
  "_67097_",
  "_67098_",
  "_67100_",
  "_67101_",
  "_67102_",
  "_67103_",
  "_67104_",
  "_67105_",
  "_67106_",
  "_67107_",
  "_67108_",
  "_67109_",
  "_67110_",
  "_67111_",
  "_67112_",
  "_67113_",
  "_67114_",
  "_67116_",
  "_67117_",
  "_67120_",
  "_67121_",
  "_67122_",
  "_67123_",
  "_67124_",
  "_67125_",
  "_67126_",
  "_67129_",
  "_67130_",
  "_67131_",
  "_67132_",
  "_67133_",
  "_67134_",
  "_67136_",
  "_67137_",
  "_67140_",
  "_67142_",
  "_67143_",
  "_67144_",
  "_67145_",
  "_67146_",
  "_67147_",
  "_67148_",
  "_67149_",
  "_67150_",
  "_67151_",
  "_67152_",
  "_67153_",
  "_67154_",
  "_67155_",
  "_67156_",
  "_67157_",
  "_67158_",
  "_67159_",
  "_67161_",
  "_67162_",
  "_67164_",
  "_67165_",
  "_67166_",
  "_67168_",
  "_67169_",
  "_67173_",
  "_67174_",
  "_67175_",
  "_67176_",
  "_67177_",
  "_67178_",
  "_67179_",
  "_67180_",
  "_67181_",
  "_67182_",
  "_67183_",
  "_67184_",
  "_67185_",
  "_67186_",
  "_67187_",
  "_67188_",
  "_67189_",
  "_67190_",
  "_67191_",
  "_67192_",
  "_67193_",
  "_67195_",
  "_67196_",
  "_67201_",
  "_67202_",
  "_67205_",
  "_67206_",
  "_67208_",
  "_67209_",
  "_67213_",
  "_67214_",
  "_67215_",
  "_67216_",
  "_67217_",
  "_67218_",
  "_67219_",
  "_67220_",
  "_67221_",
  "_67222_",
  "_67223_",
  "_67224_",
  "_67225_",
  "_67228_",
  "_67229_",
  "_67231_",
  "_67232_",
  "_67236_",
  "_67237_",
  "_67238_",
  "_67239_",
  "_67240_",
  "_67241_",
  "_67242_",
  "_67243_",
  "_67244_",
  "_67245_",
  "_67247_",
  "_67248_",
  "_67253_",
  "_67254_",
  "_67255_",
  "_67256_",
  "_67257_",
  "_67259_",
  "_67260_",
  "_67265_",
  "_67266_",
  "_67269_",
  "_67270_",
  "_67271_",
  "_67273_",
  "_67274_",
  "_67278_",
  "_67279_",
  "_67280_",
  "_67281_",
  "_67282_",
  "_67283_",
  "_67284_",
  "_67285_",
  "_67286_",
  "_67287_",
  "_67288_",
  "_67289_",
  "_67290_",
  "_67291_",
  "_67293_",
  "_67294_",
  "_67295_",
  "_67296_",
  "_67297_",
  "_67300_",
  "_67301_",
  "_67303_",
  "_67306_",
  "_67308_",
  "_67309_",
  "_67310_",
  "_67311_",
  "_67312_",
  "_67313_",
  "_67314_",
  "_67315_",
  "_67316_",
  "_67317_",
  "_67318_",
  "_67319_",
  "_67322_",
  "_67323_",
  "_67325_",
  "_67328_",
  "_67330_",
  "_67331_",
  "_67332_",
  "_67333_",
  "_67334_",
  "_67335_",
  "_67336_",
  "_67337_",
  "_67338_",
  "_67339_",
  "_67342_",
  "_67345_",
  "_67347_",
  "_67348_",
  "_67349_",
  "_67350_",
  "_67353_",
  "_67354_",
  "_67356_",
  "_67360_",
  "_67362_",
  "_67363_",
  "_67364_",
  "_67365_",
  "_67366_",
  "_67367_",
  "_67368_",
  "_67369_",
  "_67370_",
  "_67371_",
  "_67374_",
  "_67377_",
  "_67379_",
  "_67380_",
  "_67381_",
  "_67382_",
  "_67385_",
  "_67386_",
  "_67388_",
  "_67392_",
  "_67394_",
  "_67395_",
  "_67396_",
  "_67397_",
  "_67398_",
  "_67399_",
  "_67400_",
  "_67401_",
  "_67402_",
  "_67403_",
  "_67406_",
  "_67409_",
  "_67411_",
  "_67412_",
  "_67413_",
  "_67414_",
  "_67417_",
  "_67422_",
  "_67423_",
  "_67424_",
  "_67425_",
  "_67426_",
  "_67427_",
  "_67428_",
  "_67429_",
  "_67430_",
  "_67432_",
  "_67437_",
  "_67438_",
  "_67439_",
  "_67440_",
  "_67441_",
  "_67442_",
  "_67443_",
  "_67444_",
  "_67445_",
  "_67446_",
  "_67447_",
  "_67448_",
  "_67449_",
  "_67450_",
  "_67451_",
  "_67452_",
  "_67453_",
  "_67454_",
  "_67455_",
  "_67456_",
  "_67457_",
  "_67458_",
  "_67459_",
  "_67460_",
  "_67461_",
  "_67462_",
  "_67463_",
  "_67465_",
  "_67466_",
  "_67467_",
  "_67468_",
  "_67469_",
  "_67470_",
  "_67471_",
  "_67472_",
  "_67473_",
  "_67474_",
  "_67475_",
  "_67476_",
  "_67477_",
  "_67479_",
  "_67480_",
  "_67481_",
  "_67482_",
  "_67483_",
  "_67484_",
  "_67485_",
  "_67486_",
  "_67487_",
  "_67488_",
  "_67489_",
  "_67491_",
  "_67492_",
  "_67493_",
  "_67494_",
  "_67495_",
  "_67496_",
  "_67497_",
  "_67498_",
  "_67499_",
  "_67500_",
  "_67501_",
  "_67503_",
  "_67504_",
  "_67505_",
  "_67506_",
  "_67507_",
  "_67508_",
  "_67509_",
  "_67510_",
  "_67511_",
  "_67512_",
  "_67513_",
  "_67515_",
  "_67516_",
  "_67517_",
  "_67518_",
  "_67519_",
  "_67520_",
  "_67521_",
  "_67522_",
  "_67523_",
  "_67524_",
  "_67525_",
  "_67527_",
  "_67528_",
  "_67529_",
  "_67530_",
  "_67531_",
  "_67532_",
  "_67533_",
  "_67534_",
  "_67535_",
  "_67536_",
  "_67537_",
  "_67539_",
  "_67540_",
  "_67541_",
  "_67542_",
  "_67543_",
  "_67544_",
  "_67545_",
  "_67546_",
  "_67547_",
  "_67548_",
  "_67549_",
  "_67551_",
  "_67552_",
  "_67553_",
  "_67554_",
  "_67555_",
  "_67556_",
  "_67557_",
  "_67558_",
  "_67559_",
  "_67560_",
  "_67561_",
  "_67563_",
  "_67564_",
  "_67565_",
  "_67566_",
  "_67567_",
  "_67568_",
  "_67569_",
  "_67570_",
  "_67571_",
  "_67572_",
  "_67573_",
  "_67575_",
  "_67576_",
  "_67577_",
  "_67578_",
  "_67579_",
  "_67580_",
  "_67581_",
  "_67582_",
  "_67583_",
  "_67584_",
  "_67585_",
  "_67587_",
  "_67588_",
  "_67589_",
  "_67590_",
  "_67591_",
  "_67592_",
  "_67593_",
  "_67594_",
  "_67595_",
  "_67596_",
  "_67597_",
  "_67599_",
  "_67600_",
  "_67601_",
  "_67602_",
  "_67603_",
  "_67604_",
  "_67605_",
  "_67606_",
  "_67607_",
  "_67608_",
  "_67609_",
  "_67611_",
  "_67612_",
  "_67613_",
  "_67614_",
  "_67615_",
  "_67616_",
  "_67617_",
  "_67618_",
  "_67619_",
  "_67620_",
  "_67621_",
  "_67623_",
  "_67624_",
  "_67625_",
  "_67626_",
  "_67627_",
  "_67628_",
  "_67629_",
  "_67630_",
  "_67631_",
  "_67632_",
  "_67633_",
  "_67635_",
  "_67636_",
  "_67637_",
  "_67638_",
  "_67639_",
  "_67640_",
  "_67641_",
  "_67642_",
  "_67643_",
  "_67644_",
  "_67645_",
  "_67647_",
  "_67648_",
  "_67649_",
  "_67650_",
  "_67651_",
  "_67652_",
  "_67653_",
  "_67654_",
  "_67655_",
  "_67656_",
  "_67657_",
  "_67659_",
  "_67660_",
  "_67661_",
  "_67662_",
  "_67663_",
  "_67664_",
  "_67665_",
  "_67666_",
  "_67667_",
  "_67668_",
  "_67669_",
  "_67671_",
  "_67672_",
  "_67673_",
  "_67674_",
  "_67675_",
  "_67676_",
  "_67677_",
  "_67678_",
  "_67679_",
  "_67680_",
  "_67681_",
  "_67683_",
  "_67684_",
  "_67685_",
  "_67686_",
  "_67687_",
  "_67688_",
  "_67689_",
  "_67690_",
  "_67691_",
  "_67692_",
  "_67693_",
  "_67695_",
  "_67696_",
  "_67697_",
  "_67698_",
  "_67699_",
  "_67700_",
  "_67701_",
  "_67702_",
  "_67703_",
  "_67704_",
  "_67705_",
  "_67707_",
  "_67708_",
  "_67709_",
  "_67710_",
  "_67711_",
  "_67712_",
  "_67713_",
  "_67714_",
  "_67715_",
  "_67716_",
  "_67717_",
  "_67719_",
  "_67720_",
  "_67721_",
  "_67722_",
  "_67723_",
  "_67724_",
  "_67725_",
  "_67726_",
  "_67727_",
  "_67728_",
  "_67729_",
  "_67731_",
  "_67732_",
  "_67733_",
  "_68733_",
  "_68734_",
  "_68735_",
  "_68775_",
  "_68777_",
  "_68778_",
  "hold10814",
  "hold7670",
  "hold7671",
  "hold7677",
  "hold7678",
  "hold7685",
  "hold7686",
  "hold7687",
  "hold7695",
  "hold7697",
  "hold7700",
  "hold7701",
  "hold7703",
  "hold7704",
  "hold7705",
  "hold7708",
  "hold7713",
  "hold7717",
  "hold7718",
  "hold7719",
  "hold7720",
  "hold7721",
  "hold7888",
  "hold7889",
  "hold7909",
  "hold7919",
  "hold7964",
  "hold7999",
  "hold8026",
  "hold8192",
  "hold8193",
  "hold8201",
  "hold8864",
  "hold8865",
  "hold9145",
  "rebuffer2373",
  "rebuffer25",
  "rebuffer2633",
  "rebuffer27",
  "rebuffer2787",
  "rebuffer2801",
  "rebuffer2996",
  "rebuffer3001",
  "rebuffer3130",
  "rebuffer3197",
  "rebuffer3261",
  "rebuffer34",
  "rebuffer3444",
  "rebuffer3815",
  "rebuffer4129",
  "rebuffer4130",
  "rebuffer4192",
  "rebuffer4195",
  "rebuffer4202",
  "rebuffer4260",
  "rebuffer6163",
  "rebuffer6164",
  "rebuffer6165",
  "rebuffer6166",
]
