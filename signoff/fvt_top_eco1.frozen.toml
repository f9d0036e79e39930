# Written by eco/frozen_toml.py from the ECO's patch and sweep; not edited

[frozen]
start  = "build/pnr/fvt_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds counter 7. Its registers, the copied cones, two leaf clock gates with their buffers and the repair buffers are new, and the replaced cones of the read data, error and counters' gate enable registers were swept. The repair kept every start cell's master."
except = [
  # counter 7's registers, new, with new clock sinks
  "u_counters.count[7]*",
  "u_counters.event_q[7]*",
  "u_counters.high_q[7]*",
  # the copied cones, the new clock gates and their buffers, and the repair's buffers
  "eco1_*",
  # 310 start cells of the replaced cones, swept once dead
  "_15775_",
  "_15776_",
  "_15777_",
  "_15778_",
  "_15779_",
  "_15780_",
  "_15781_",
  "_15783_",
  "_15784_",
  "_15786_",
  "_15787_",
  "_15788_",
  "_15789_",
  "_15790_",
  "_15791_",
  "_15792_",
  "_15793_",
  "_15794_",
  "_15795_",
  "_15796_",
  "_15797_",
  "_15798_",
  "_15799_",
  "_15800_",
  "_15801_",
  "_15802_",
  "_15803_",
  "_15804_",
  "_15805_",
  "_15806_",
  "_15807_",
  "_15808_",
  "_15809_",
  "_15810_",
  "_15811_",
  "_15813_",
  "_15814_",
  "_15816_",
  "_15817_",
  "_15818_",
  "_15819_",
  "_15820_",
  "_15821_",
  "_15822_",
  "_15823_",
  "_15824_",
  "_15825_",
  "_15826_",
  "_15827_",
  "_15828_",
  "_15829_",
  "_15830_",
  "_15833_",
  "_15834_",
  "_15835_",
  "_15836_",
  "_15837_",
  "_15838_",
  "_15839_",
  "_15840_",
  "_15841_",
  "_15842_",
  "_15843_",
  "_15844_",
  "_15845_",
  "_15846_",
  "_15847_",
  "_15848_",
  "_15849_",
  "_15850_",
  "_15851_",
  "_15852_",
  "_15853_",
  "_15854_",
  "_15855_",
  "_15856_",
  "_15857_",
  "_15858_",
  "_15859_",
  "_15860_",
  "_15861_",
  "_15862_",
  "_15863_",
  "_15864_",
  "_15865_",
  "_15866_",
  "_15867_",
  "_15868_",
  "_15869_",
  "_15870_",
  "_15871_",
  "_15872_",
  "_15873_",
  "_15874_",
  "_15875_",
  "_15876_",
  "_15877_",
  "_15878_",
  "_15879_",
  "_15880_",
  "_15881_",
  "_15882_",
  "_15883_",
  "_15884_",
  "_15885_",
  "_15886_",
  "_15887_",
  "_15888_",
  "_15889_",
  "_15890_",
  "_15891_",
  "_15892_",
  "_15893_",
  "_15894_",
  "_15895_",
  "_15896_",
  "_15897_",
  "_15898_",
  "_15899_",
  "_15900_",
  "_15901_",
  "_15902_",
  "_15903_",
  "_15904_",
  "_15905_",
  "_15906_",
  "_15907_",
  "_15908_",
  "_15909_",
  "_15910_",
  "_15911_",
  "_15912_",
  "_15913_",
  "_15914_",
  "_15915_",
  "_15916_",
  "_15917_",
  "_15918_",
  "_15919_",
  "_15920_",
  "_15921_",
  "_15922_",
  "_15923_",
  "_15924_",
  "_15925_",
  "_15926_",
  "_15927_",
  "_15928_",
  "_15929_",
  "_15930_",
  "_15931_",
  "_15932_",
  "_15933_",
  "_15934_",
  "_15935_",
  "_15936_",
  "_15937_",
  "_15938_",
  "_15939_",
  "_15940_",
  "_15941_",
  "_15942_",
  "_15943_",
  "_15944_",
  "_15945_",
  "_15946_",
  "_15947_",
  "_15948_",
  "_15949_",
  "_15950_",
  "_15951_",
  "_15952_",
  "_15953_",
  "_15954_",
  "_15955_",
  "_15956_",
  "_15957_",
  "_15958_",
  "_15959_",
  "_15960_",
  "_15961_",
  "_15962_",
  "_15963_",
  "_15964_",
  "_15965_",
  "_15966_",
  "_15967_",
  "_15968_",
  "_15969_",
  "_15970_",
  "_15971_",
  "_15972_",
  "_15973_",
  "_15974_",
  "_15975_",
  "_15976_",
  "_15977_",
  "_15978_",
  "_15979_",
  "_15980_",
  "_15981_",
  "_15982_",
  "_15983_",
  "_15984_",
  "_15985_",
  "_15986_",
  "_15987_",
  "_15988_",
  "_15989_",
  "_15990_",
  "_15991_",
  "_15992_",
  "_15993_",
  "_15994_",
  "_15995_",
  "_15996_",
  "_15997_",
  "_15998_",
  "_15999_",
  "_16000_",
  "_16001_",
  "_16002_",
  "_16003_",
  "_16004_",
  "_16005_",
  "_16006_",
  "_16007_",
  "_16008_",
  "_16009_",
  "_16010_",
  "_16011_",
  "_16012_",
  "_16013_",
  "_16014_",
  "_16015_",
  "_16016_",
  "_16017_",
  "_16018_",
  "_16019_",
  "_16020_",
  "_16021_",
  "_16022_",
  "_16023_",
  "_16024_",
  "_16025_",
  "_16026_",
  "_16027_",
  "_16028_",
  "_16029_",
  "_16030_",
  "_16031_",
  "_16032_",
  "_16033_",
  "_16034_",
  "_16035_",
  "_16036_",
  "_16037_",
  "_16038_",
  "_16039_",
  "_16040_",
  "_16041_",
  "_16042_",
  "_16043_",
  "_16044_",
  "_16045_",
  "_16046_",
  "_16047_",
  "_16048_",
  "_16049_",
  "_16050_",
  "_16051_",
  "_16052_",
  "_21479_",
  "_21480_",
  "_21484_",
  "_21485_",
  "load_slew6828",
  "load_slew6831",
  "load_slew6995",
  "load_slew7015",
  "load_slew7063",
  "load_slew7144",
  "load_slew7145",
  "load_slew7146",
  "load_slew7147",
  "load_slew7157",
  "load_slew7158",
  "load_slew7159",
  "load_slew7195",
  "load_slew7196",
  "load_slew7197",
  "load_slew7198",
  "load_slew7199",
  "load_slew7200",
  "load_slew7201",
  "load_slew7208",
  "load_slew7245",
  "load_slew7254",
  "load_slew7255",
  "load_slew7256",
  "rebuffer1005",
  "rebuffer1006",
  "rebuffer1007",
  "rebuffer1008",
  "rebuffer1009",
  "rebuffer1088",
  "rebuffer1090",
  "rebuffer1091",
  "rebuffer1092",
  "rebuffer1154",
]
