# Written by eco/write_except.py from round_removed.txt, the cells that the
# ECO removed, and the patterns of the cells that it adds
[frozen]
except = [
  "spare_*",
  "_34567_",
  "_34568_",
  "_34569_",
  "_34570_",
  "_34594_",
  "_34595_",
  "_34597_",
  "_34685_",
  "_48234_",
  "_55620_",
  "_55621_",
  "_55622_",
  "_55623_",
  "_55624_",
  "_55625_",
  "_55626_",
  "_55627_",
  "_55628_",
  "_55629_",
  "_55630_",
  "_55631_",
  "_55632_",
  "_55633_",
  "_55634_",
  "_55635_",
  "_55636_",
  "_55637_",
  "_55638_",
  "_55639_",
  "_55640_",
  "_55641_",
  "_55642_",
  "_55643_",
  "_55644_",
  "_55645_",
  "_55646_",
  "_55647_",
  "_55648_",
  "_55649_",
  "_55650_",
  "_55651_",
  "_55652_",
  "_55653_",
  "_55654_",
  "_55655_",
  "_55656_",
  "_55657_",
  "_55658_",
  "_55659_",
  "_55660_",
  "_55661_",
  "_55662_",
  "_55663_",
  "_55664_",
  "_55665_",
  "_55666_",
  "_55667_",
  "_55668_",
  "_55669_",
  "_55670_",
  "_55671_",
  "_55672_",
  "_55673_",
  "_55674_",
  "_55675_",
  "_55676_",
  "_55677_",
  "_55678_",
  "_55679_",
  "_55680_",
  "_55681_",
  "_55682_",
  "_55683_",
  "_55684_",
  "_55685_",
  "_55686_",
  "_55687_",
  "_55688_",
  "_55689_",
  "_55690_",
  "_55691_",
  "_55692_",
  "_55693_",
  "_55694_",
  "_55695_",
  "_55696_",
  "_55697_",
  "_55698_",
  "_55699_",
  "_55700_",
  "_55701_",
  "_55702_",
  "_55703_",
  "_55704_",
  "_55705_",
  "_55706_",
  "_55707_",
  "_55708_",
  "_55709_",
  "_55710_",
  "_55711_",
  "_55712_",
  "_55713_",
  "_55714_",
  "_55715_",
  "_55716_",
  "_55717_",
  "_55718_",
  "_55719_",
  "_55720_",
  "_55721_",
  "_55722_",
  "_55723_",
  "_55724_",
  "_55725_",
  "_55726_",
  "_55727_",
  "_55728_",
  "_55729_",
  "_55730_",
  "_55731_",
  "_55732_",
  "_55733_",
  "_55734_",
  "_55735_",
  "_55736_",
  "_55737_",
  "_55738_",
  "_55739_",
  "_55740_",
  "_55741_",
  "_55742_",
  "_55743_",
  "_55744_",
  "_55745_",
  "_55746_",
  "_55747_",
  "_55748_",
  "_55749_",
  "_55750_",
  "_55751_",
  "_55752_",
  "_55753_",
  "_55754_",
  "_55755_",
  "_55756_",
  "_55757_",
  "_55758_",
  "_55759_",
  "_55760_",
  "_55761_",
  "_55762_",
  "_55763_",
  "_55764_",
  "_55765_",
  "_55766_",
  "_55767_",
  "_55768_",
  "_55769_",
  "_55770_",
  "_55771_",
  "_55772_",
  "_55773_",
  "_55774_",
  "_55775_",
  "_55776_",
  "_55777_",
  "_55778_",
  "_55779_",
  "_55780_",
  "_55781_",
  "_55782_",
  "_55783_",
  "_55784_",
  "_55785_",
  "_55786_",
  "_55787_",
  "_55788_",
  "_55789_",
  "_55790_",
  "_55791_",
  "_55792_",
  "_55793_",
  "_55794_",
  "_55795_",
  "_55796_",
  "_55797_",
  "_55798_",
  "_55799_",
  "_55800_",
  "_55801_",
  "_55802_",
  "_55803_",
  "_55804_",
  "_55805_",
  "_55806_",
  "_55807_",
  "_55808_",
  "_55809_",
  "_55810_",
  "_55811_",
  "_55812_",
  "_55813_",
  "_55814_",
  "_55815_",
  "_55816_",
  "_55817_",
  "_55818_",
  "_55819_",
  "_55820_",
  "_55821_",
  "_55822_",
  "_55823_",
  "_55824_",
  "_55825_",
  "_55826_",
  "_55827_",
  "_55828_",
  "_55829_",
  "_55830_",
  "_55831_",
  "_55832_",
  "_55833_",
  "_55834_",
  "_55835_",
  "_55836_",
  "_55837_",
  "_55838_",
  "_55839_",
  "_55840_",
  "_55841_",
  "_55842_",
  "_55843_",
  "_55844_",
  "_55845_",
  "_55846_",
  "_55847_",
  "_55848_",
  "_55849_",
  "_55850_",
  "_55851_",
  "_55852_",
  "_55853_",
  "_55854_",
  "_55855_",
  "_55856_",
  "_55857_",
  "_55858_",
  "_55859_",
  "_55860_",
  "_55861_",
  "_55862_",
  "_55863_",
  "_55864_",
  "_55865_",
  "_55866_",
  "_55867_",
  "_55868_",
  "_55869_",
  "_55870_",
  "_55871_",
  "_55872_",
  "_55873_",
  "_55874_",
  "_55875_",
  "_55876_",
  "_55877_",
  "_55878_",
  "_55879_",
  "_55880_",
  "_55881_",
  "_55882_",
  "_55883_",
  "_55884_",
  "_55885_",
  "_55886_",
  "_55887_",
  "_55888_",
  "_55889_",
  "_55890_",
  "_55891_",
  "_55892_",
  "_55893_",
  "_55894_",
  "_55895_",
  "_55896_",
  "_55897_",
  "_55898_",
  "_55899_",
  "_55900_",
  "_55901_",
  "_55902_",
  "_55903_",
  "_55904_",
  "_55905_",
  "_55906_",
  "_55907_",
  "_55908_",
  "_55909_",
  "_55910_",
  "_55911_",
  "_55912_",
  "_55913_",
  "_55914_",
  "_55915_",
  "_55916_",
  "_55917_",
  "_55918_",
  "_55919_",
  "_55920_",
  "_55921_",
  "_55922_",
  "_55923_",
  "_55924_",
  "_55925_",
  "_55926_",
  "_55927_",
  "_55928_",
  "_55929_",
  "_55930_",
  "_55931_",
  "_55932_",
  "_55933_",
  "_55934_",
  "_55935_",
  "_55936_",
  "_55937_",
  "_55938_",
  "_55939_",
  "_55940_",
  "_55941_",
  "_55942_",
  "_55943_",
  "_55944_",
  "_55945_",
  "_55946_",
  "_55947_",
  "_55948_",
  "_55949_",
  "_55950_",
  "_55951_",
  "_55952_",
  "_55953_",
  "_55954_",
  "_55955_",
  "_55956_",
  "_55957_",
  "_55958_",
  "_55959_",
  "_55960_",
  "_55961_",
  "_55962_",
  "_55963_",
  "_55964_",
  "_55965_",
  "_55966_",
  "_55967_",
  "_55968_",
  "_55969_",
  "_55970_",
  "_55971_",
  "_55972_",
  "_55973_",
  "_55974_",
  "_55975_",
  "_55976_",
  "_55977_",
  "_55978_",
  "_55979_",
  "_55980_",
  "_55981_",
  "_55982_",
  "_55983_",
  "_55984_",
  "_55985_",
  "_55986_",
  "_55987_",
  "_55988_",
  "_55989_",
  "_55990_",
  "_55991_",
  "_55992_",
  "_55993_",
  "_55994_",
  "_55995_",
  "_55996_",
  "_55997_",
  "_55998_",
  "_55999_",
  "_56000_",
  "_56001_",
  "_56002_",
  "_56003_",
  "_56004_",
  "_56005_",
  "_56006_",
  "_56007_",
  "_56008_",
  "_56009_",
  "_56010_",
  "_56011_",
  "_56012_",
  "_56013_",
  "_56014_",
  "_56015_",
  "_56016_",
  "_56017_",
  "_56018_",
  "_56019_",
  "_56020_",
  "_56021_",
  "_56022_",
  "_56023_",
  "_56024_",
  "_56025_",
  "_56026_",
  "_56027_",
  "_56028_",
  "_56029_",
  "_56030_",
  "_56031_",
  "_56032_",
  "_56033_",
  "_56034_",
  "_56035_",
  "_56036_",
  "_56037_",
  "_56038_",
  "_56039_",
  "_56040_",
  "_56041_",
  "_56042_",
  "_56043_",
  "_56044_",
  "_56045_",
  "_56046_",
  "_56047_",
  "_56048_",
  "_56049_",
  "_56050_",
  "_56051_",
  "_56052_",
  "_56053_",
  "_56054_",
  "_56055_",
  "_56056_",
  "_56057_",
  "_56058_",
  "_56059_",
  "_56060_",
  "_56061_",
  "_56062_",
  "_56063_",
  "_56064_",
  "_56065_",
  "_56066_",
  "_56067_",
  "_56068_",
  "_56069_",
  "_56070_",
  "_56071_",
  "_56072_",
  "_56073_",
  "_56074_",
  "_56075_",
  "_56076_",
  "_56077_",
  "_56078_",
  "_56079_",
  "_56080_",
  "_56081_",
  "_56082_",
  "_56083_",
  "_56084_",
  "_56085_",
  "_56086_",
  "_56087_",
  "_56088_",
  "_56089_",
  "_56090_",
  "_56091_",
  "_56092_",
  "_56093_",
  "_56094_",
  "_56095_",
  "_56096_",
  "_56097_",
  "_56098_",
  "_56099_",
  "_56100_",
  "_56101_",
  "_56102_",
  "_56103_",
  "_56104_",
  "_56105_",
  "_56106_",
  "_56107_",
  "_56108_",
  "_56109_",
  "_56110_",
  "_56111_",
  "_56112_",
  "_56113_",
  "_56114_",
  "_56115_",
  "_56116_",
  "_56117_",
  "_56118_",
  "_56119_",
  "_56120_",
  "_56121_",
  "_56122_",
  "_56123_",
  "_56124_",
  "_56125_",
  "_56126_",
  "_56127_",
  "_56128_",
  "_56129_",
  "_56130_",
  "_56131_",
  "_56132_",
  "_56133_",
  "_56134_",
  "_56135_",
  "_56136_",
  "_56137_",
  "_56138_",
  "_56139_",
  "_56140_",
  "_56141_",
  "_56142_",
  "_56143_",
  "_56144_",
  "_56145_",
  "_56146_",
  "_56147_",
  "_56148_",
  "_56149_",
  "_56150_",
  "_56151_",
  "_56152_",
  "_56153_",
  "_56154_",
  "_56155_",
  "_56156_",
  "_56157_",
  "_56158_",
  "_56159_",
  "_56160_",
  "_56161_",
  "_56162_",
  "_56163_",
  "_56164_",
  "_56165_",
  "_56166_",
  "_56167_",
  "_56168_",
  "_56169_",
  "_56170_",
  "_56171_",
  "_56172_",
  "_56173_",
  "_56174_",
  "_56175_",
  "_56176_",
  "_56177_",
  "_56178_",
  "_56179_",
  "_56180_",
  "_56181_",
  "_56182_",
  "_56183_",
  "_56184_",
  "_56185_",
  "_56186_",
  "_56187_",
  "_56188_",
  "_56189_",
  "_56190_",
  "_56191_",
  "_56192_",
  "_56193_",
  "_56194_",
  "_56195_",
  "_56196_",
  "_56197_",
  "_56198_",
  "_56199_",
  "_56200_",
  "_56201_",
  "_56202_",
  "_56203_",
  "_56204_",
  "_56205_",
  "_56206_",
  "_56207_",
  "_56208_",
  "_56209_",
  "_56210_",
  "_56211_",
  "_56212_",
  "_56213_",
  "_56214_",
  "_56215_",
  "_56216_",
  "_56217_",
  "_56218_",
  "_56219_",
  "_56220_",
  "_56221_",
  "_56222_",
  "_56223_",
  "_56224_",
  "_56225_",
  "_56226_",
  "_56227_",
  "_56228_",
  "_56229_",
  "_56230_",
  "_56231_",
  "_56232_",
  "_56233_",
  "_56234_",
  "_56235_",
  "_56236_",
  "_56237_",
  "_56238_",
  "_56239_",
  "_56240_",
  "_56241_",
  "_56242_",
  "_56243_",
  "_56244_",
  "_56245_",
  "_56246_",
  "_56247_",
  "_56248_",
  "_56249_",
  "_56250_",
  "_56251_",
  "_56252_",
  "_56253_",
  "_56254_",
  "_56255_",
  "_56256_",
  "_56257_",
  "_56258_",
  "_56259_",
  "_56260_",
  "_56261_",
  "_56262_",
  "_56263_",
  "_56264_",
  "_56265_",
  "_56266_",
  "_56267_",
  "_56268_",
  "_56269_",
  "_56270_",
  "_56271_",
  "_56272_",
  "_56273_",
  "_56274_",
  "_56275_",
  "_56276_",
  "_56277_",
  "_56278_",
  "_56279_",
  "_56280_",
  "_56281_",
  "_56282_",
  "_56283_",
  "_56284_",
  "_56285_",
  "_56286_",
  "_56287_",
  "_56288_",
  "_56289_",
  "_56290_",
  "_56291_",
  "_56292_",
  "_56293_",
  "_56294_",
  "_56295_",
  "_56296_",
  "_56297_",
  "_56298_",
  "_56299_",
  "_56300_",
  "_56301_",
  "_56302_",
  "_56303_",
  "_56304_",
  "_56305_",
  "_56306_",
  "_56307_",
  "_56308_",
  "_56309_",
  "_56310_",
  "_56311_",
  "_56312_",
  "_56313_",
  "_56314_",
  "_56315_",
  "_56316_",
  "_56317_",
  "_56318_",
  "_56319_",
  "_56320_",
  "_56321_",
  "_56322_",
  "_56323_",
  "_56324_",
  "_56325_",
  "_56326_",
  "_56327_",
  "_56328_",
  "_56329_",
  "_56330_",
  "_56331_",
  "_56332_",
  "_56333_",
  "_56334_",
  "_56335_",
  "_56336_",
  "_56337_",
  "_56338_",
  "_56339_",
  "_56340_",
  "_56341_",
  "_56342_",
  "_56343_",
  "_56344_",
  "_56345_",
  "_56346_",
  "_56347_",
  "_56348_",
  "_56349_",
  "_56350_",
  "_56351_",
  "_56352_",
  "_56353_",
  "_56354_",
  "_56355_",
  "_56356_",
  "_56357_",
  "_56358_",
  "_56359_",
  "_56360_",
  "_56361_",
  "_56362_",
  "_56363_",
  "_56364_",
  "_56365_",
  "_56366_",
  "_56367_",
  "_56368_",
  "_56369_",
  "_56370_",
  "_56371_",
  "_56372_",
  "_56373_",
  "_56374_",
  "_56375_",
  "_56376_",
  "_56377_",
  "_56378_",
  "_56379_",
  "_56380_",
  "_56381_",
  "_56382_",
  "_56383_",
  "_56384_",
  "_56385_",
  "_56386_",
  "_56387_",
  "_56388_",
  "_56389_",
  "_56390_",
  "_56391_",
  "_56392_",
  "_56393_",
  "_56394_",
  "_56395_",
  "_56396_",
  "_56397_",
  "_56398_",
  "_56399_",
  "_56400_",
  "_56401_",
  "_56402_",
  "_56403_",
  "_56404_",
  "_56405_",
  "_56406_",
  "_56407_",
  "_56408_",
  "_56409_",
  "_56410_",
  "_56411_",
  "_56412_",
  "_56413_",
  "_56414_",
  "_56415_",
  "_56416_",
  "_56417_",
  "_56418_",
  "_56419_",
  "_56420_",
  "_56421_",
  "_56422_",
  "_56423_",
  "_56424_",
  "_56425_",
  "_56426_",
  "_56427_",
  "_56428_",
  "_56429_",
  "_56430_",
  "_56431_",
  "_56432_",
  "_56433_",
  "_56434_",
  "_56435_",
  "_56436_",
  "_56437_",
  "_56438_",
  "_56439_",
  "_56440_",
  "_56441_",
  "_56442_",
  "_56443_",
  "_56444_",
  "_56445_",
  "_56446_",
  "_56447_",
  "_56448_",
  "_56449_",
  "_56450_",
  "_56451_",
  "_56452_",
  "_56453_",
  "_56454_",
  "_56455_",
  "_56456_",
  "_56457_",
  "_56458_",
  "_56459_",
  "_56460_",
  "_56461_",
  "_56462_",
  "_56463_",
  "_56464_",
  "_56465_",
  "_56466_",
  "_56467_",
  "_56468_",
  "_56469_",
  "_56470_",
  "_56471_",
  "_56472_",
  "_56473_",
  "_56474_",
  "_56475_",
  "_56476_",
  "_56477_",
  "_56478_",
  "_56479_",
  "_56480_",
  "_56481_",
  "_56482_",
  "_56483_",
  "_56484_",
  "_56485_",
  "_56486_",
  "_56487_",
  "_56488_",
  "_56489_",
  "_56490_",
  "_56491_",
  "_56492_",
  "_56493_",
  "_56494_",
  "_56495_",
  "_56496_",
  "_56497_",
  "_56498_",
  "_56499_",
  "_56500_",
  "_56501_",
  "_56502_",
  "_56503_",
  "_56504_",
  "_56505_",
  "_56506_",
  "_56507_",
  "_56508_",
  "_56509_",
  "_56510_",
  "_56511_",
  "_56512_",
  "_56513_",
  "_56514_",
  "_56515_",
  "_56516_",
  "_56517_",
  "_56518_",
  "_56519_",
  "_56520_",
  "_56521_",
  "_56522_",
  "_56523_",
  "_56524_",
  "_56525_",
  "_56526_",
  "_56527_",
  "_56528_",
  "_56529_",
  "_56530_",
  "_56531_",
  "_56532_",
  "_56533_",
  "_56534_",
  "_56535_",
  "_56536_",
  "_56537_",
  "_56538_",
  "_56539_",
  "_56540_",
  "_56541_",
  "_56542_",
  "_56543_",
  "_56544_",
  "_56545_",
  "_56546_",
  "_56547_",
  "_56548_",
  "_56549_",
  "_56550_",
  "_56551_",
  "_56552_",
  "_56553_",
  "_56554_",
  "_56555_",
  "_56556_",
  "_56557_",
  "_56558_",
  "_56559_",
  "_56560_",
  "_56561_",
  "_56562_",
  "_56563_",
  "_56564_",
  "_56565_",
  "_56566_",
  "_56567_",
  "_56568_",
  "_56569_",
  "_56570_",
  "_56571_",
  "_56572_",
  "_56573_",
  "_56574_",
  "_56575_",
  "_56576_",
  "_56577_",
  "_56578_",
  "_56579_",
  "_56580_",
  "_56581_",
  "_56582_",
  "_56583_",
  "_56584_",
  "_56585_",
  "_56586_",
  "_56587_",
  "_56588_",
  "_56589_",
  "_56590_",
  "_56591_",
  "_56592_",
  "_56593_",
  "_56594_",
  "_56595_",
  "_56596_",
  "_56597_",
  "_56598_",
  "_56599_",
  "_56600_",
  "_56601_",
  "_56602_",
  "_56603_",
  "_56604_",
  "_56605_",
  "_56606_",
  "_56607_",
  "_56608_",
  "_56609_",
  "_56610_",
  "_56611_",
  "_56612_",
  "_56613_",
  "_56614_",
  "_56615_",
  "_56616_",
  "_56617_",
  "_56618_",
  "_56619_",
  "_56620_",
  "_56621_",
  "_56622_",
  "_56623_",
  "_56624_",
  "_56625_",
  "_56626_",
  "_56627_",
  "_56628_",
  "_56629_",
  "_56630_",
  "_56631_",
  "_56632_",
  "_56633_",
  "_56634_",
  "_56635_",
  "_56636_",
  "_56637_",
  "_56638_",
  "_56639_",
  "_56640_",
  "_56641_",
  "_56642_",
  "_56643_",
  "_56644_",
  "_56645_",
  "_56646_",
  "_56647_",
  "_56648_",
  "_56649_",
  "_56650_",
  "_56651_",
  "_56652_",
  "_56653_",
  "_56654_",
  "_56655_",
  "_56656_",
  "_56657_",
  "_56658_",
  "_56659_",
  "_56660_",
  "_56661_",
  "_56662_",
  "_56663_",
  "_56664_",
  "_56665_",
  "_56666_",
  "_56667_",
  "_56668_",
  "_56669_",
  "_56670_",
  "_56671_",
  "_56672_",
  "_56673_",
  "_56674_",
  "_56675_",
  "_56676_",
  "_56677_",
  "_56678_",
  "_56679_",
  "_56680_",
  "_56681_",
  "_56682_",
  "_56683_",
  "_56684_",
  "_56685_",
  "_56686_",
  "_56687_",
  "_56688_",
  "_56689_",
  "_56690_",
  "_56691_",
  "_56692_",
  "_56693_",
  "_56694_",
  "_56695_",
  "_56696_",
  "_56697_",
  "_56698_",
  "_56699_",
  "_56700_",
  "_56701_",
  "_56702_",
  "_56703_",
  "_56704_",
  "_56705_",
  "_56706_",
  "_56707_",
  "_56708_",
  "_56709_",
  "_56710_",
  "_56711_",
  "_56712_",
  "_56713_",
  "_56714_",
  "_56715_",
  "_56716_",
  "_56717_",
  "_56718_",
  "_56719_",
  "_56720_",
  "_56721_",
  "_56722_",
  "_56723_",
  "_56724_",
  "_56725_",
  "_56726_",
  "rebuffer1017",
  "rebuffer1018",
  "rebuffer1020",
  "rebuffer1024",
  "rebuffer1025",
  "rebuffer1029",
  "rebuffer1039",
  "rebuffer1042",
  "rebuffer1044",
  "rebuffer1046",
  "rebuffer1047",
  "rebuffer1055",
  "rebuffer1056",
  "rebuffer1059",
  "rebuffer1060",
  "rebuffer1062",
  "rebuffer1064",
  "rebuffer1065",
  "rebuffer1066",
  "rebuffer1071",
  "rebuffer1074",
  "rebuffer1076",
  "rebuffer1077",
  "rebuffer1080",
  "rebuffer1081",
  "rebuffer1083",
  "rebuffer1088",
  "rebuffer1178",
  "rebuffer1179",
  "rebuffer1182",
  "rebuffer1184",
  "rebuffer1186",
  "rebuffer1187",
  "rebuffer1188",
  "rebuffer1192",
  "rebuffer1194",
  "rebuffer1195",
  "rebuffer1196",
  "rebuffer1197",
  "rebuffer1206",
  "rebuffer1207",
  "rebuffer1209",
  "rebuffer1211",
  "rebuffer1212",
  "rebuffer1214",
  "rebuffer1215",
  "rebuffer1218",
  "rebuffer1225",
  "rebuffer1241",
  "rebuffer1243",
  "rebuffer1266",
  "rebuffer1267",
  "rebuffer1271",
  "rebuffer1275",
  "rebuffer1884",
  "rebuffer1979",
  "rebuffer1980",
  "rebuffer2331",
  "rebuffer2333",
  "rebuffer2338",
  "rebuffer2340",
  "rebuffer2341",
  "rebuffer2343",
  "rebuffer2346",
  "rebuffer2348",
  "rebuffer2350",
  "rebuffer2352",
  "rebuffer2358",
  "rebuffer2366",
  "rebuffer2367",
  "rebuffer2371",
  "rebuffer2375",
  "rebuffer2376",
  "rebuffer2378",
  "rebuffer2382",
  "rebuffer2386",
  "rebuffer2388",
  "rebuffer2394",
  "rebuffer2395",
  "rebuffer2396",
  "rebuffer2599",
  "rebuffer2601",
  "rebuffer2621",
  "rebuffer2622",
  "rebuffer2625",
  "rebuffer2627",
  "rebuffer2782",
  "rebuffer2783",
  "rebuffer2784",
  "rebuffer2785",
  "rebuffer2798",
  "rebuffer2799",
  "rebuffer2890",
  "rebuffer2893",
  "rebuffer2900",
  "rebuffer2901",
  "rebuffer2913",
  "rebuffer2997",
  "rebuffer3013",
  "rebuffer3024",
  "rebuffer3029",
  "rebuffer3032",
  "rebuffer3033",
  "rebuffer3034",
  "rebuffer3035",
  "rebuffer3036",
  "rebuffer3038",
  "rebuffer3040",
  "rebuffer3043",
  "rebuffer3044",
  "rebuffer3046",
  "rebuffer3047",
  "rebuffer3089",
  "rebuffer3100",
  "rebuffer3101",
  "rebuffer3103",
  "rebuffer3122",
  "rebuffer3123",
  "rebuffer3124",
  "rebuffer3173",
  "rebuffer3174",
  "rebuffer3207",
  "rebuffer3249",
  "rebuffer3250",
  "rebuffer3251",
  "rebuffer3252",
  "rebuffer3253",
  "rebuffer3254",
  "rebuffer3255",
  "rebuffer3257",
  "rebuffer3258",
  "rebuffer3259",
  "rebuffer3260",
  "rebuffer3261",
  "rebuffer3262",
  "rebuffer3271",
  "rebuffer4127",
  "rebuffer4128",
  "rebuffer4129",
  "rebuffer4130",
  "rebuffer4131",
  "rebuffer4132",
  "rebuffer4133",
  "rebuffer4135",
  "rebuffer4136",
  "rebuffer4137",
  "rebuffer4138",
  "rebuffer4139",
  "rebuffer4140",
  "rebuffer4141",
  "rebuffer4142",
  "rebuffer4143",
  "rebuffer4144",
  "rebuffer4145",
  "rebuffer4146",
  "rebuffer4186",
  "rebuffer4187",
  "rebuffer4189",
  "rebuffer4190",
  "rebuffer4191",
  "rebuffer4192",
  "rebuffer4193",
  "rebuffer4249",
  "rebuffer4267",
  "rebuffer4268",
  "rebuffer4269",
  "rebuffer4288",
  "rebuffer4289",
  "rebuffer4290",
  "rebuffer4291",
  "rebuffer4292",
  "rebuffer4432",
  "rebuffer4435",
  "rebuffer4448",
  "rebuffer4627",
  "rebuffer4628",
  "rebuffer4629",
  "rebuffer4633",
  "rebuffer4638",
  "rebuffer4647",
  "rebuffer5861",
  "rebuffer5863",
  "rebuffer5880",
  "rebuffer5881",
  "rebuffer5892",
  "rebuffer5893",
  "rebuffer5894",
  "rebuffer5895",
  "rebuffer5899",
]
