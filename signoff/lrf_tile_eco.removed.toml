# written by make eco-cones (scripts/eco_cones.py): the start's cells whose every load the
# revision takes away
[frozen]
except = [
  "_41568_",
  "_41569_",
  "_41611_",
  "_41612_",
  "_41655_",
  "_41699_",
  "_41700_",
  "_41701_",
  "_41702_",
  "_41703_",
  "_42052_",
  "_42058_",
  "_42059_",
  "_42062_",
  "_42063_",
  "_42121_",
  "_42124_",
  "_42125_",
  "_42128_",
  "_42129_",
  "_42183_",
  "_42186_",
  "_42187_",
  "_42190_",
  "_42191_",
  "_42248_",
  "_42251_",
  "_42252_",
  "_42255_",
  "_42256_",
  "_42263_",
  "_42267_",
  "_42268_",
  "_42271_",
  "_42272_",
  "_42328_",
  "_42331_",
  "_42332_",
  "_42335_",
  "_42336_",
  "_42406_",
  "_42407_",
  "_42410_",
  "_42411_",
  "_42466_",
  "_42469_",
  "_42470_",
  "_42473_",
  "_42474_",
  "_42494_",
  "_42526_",
  "_42527_",
  "_42528_",
  "_42529_",
  "_42530_",
  "_42869_",
  "_43659_",
  "_43660_",
  "_43661_",
  "_43662_",
  "_43685_",
  "_43724_",
  "_43740_",
  "_43741_",
  "_43742_",
  "_43743_",
  "_43744_",
  "_43745_",
  "_43746_",
  "_47820_",
  "_47821_",
  "_47822_",
  "_47823_",
  "_47856_",
  "_47889_",
  "_47922_",
  "_47959_",
  "_47968_",
  "_47969_",
  "_47970_",
  "_47971_",
  "_47972_",
  "_47973_",
  "_52991_",
  "_52992_",
  "_52993_",
  "_52994_",
  "_53027_",
  "_53056_",
  "_53089_",
  "_53106_",
  "_53139_",
  "_53140_",
  "_53141_",
  "_53142_",
  "_53143_",
  "_53144_",
  "_53145_",
  "_53146_",
  "_53852_",
  "_53853_",
  "_53854_",
  "_53855_",
  "_53856_",
  "_53857_",
  "_53863_",
  "_53866_",
  "_53871_",
  "_53872_",
  "_53877_",
  "_53878_",
  "_53882_",
  "_53887_",
  "_53888_",
  "_53889_",
  "_53890_",
  "_53891_",
  "_53892_",
  "_53893_",
  "_53894_",
  "_53895_",
  "_53896_",
  "_53897_",
  "_53898_",
  "_53899_",
  "_53900_",
  "_53901_",
  "_53902_",
  "_53903_",
  "_53904_",
  "_53905_",
  "_53906_",
  "_53907_",
  "_53947_",
  "_53948_",
  "_53949_",
  "_53950_",
  "_53951_",
  "_54574_",
  "_54575_",
  "_54576_",
  "_54577_",
  "_54702_",
  "_54703_",
  "_54704_",
  "_54705_",
  "_54735_",
  "_54736_",
  "_54737_",
  "_54738_",
  "_54785_",
  "_54786_",
  "_54815_",
  "_54848_",
  "_54877_",
  "_54878_",
  "_54879_",
  "_54880_",
  "_54882_",
  "_55700_",
  "_55701_",
  "_55702_",
  "_55733_",
  "_55760_",
  "_55792_",
  "_55841_",
  "_55842_",
  "_55843_",
  "_55844_",
  "_55845_",
  "_55846_",
  "_55847_",
  "_56113_",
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
  "_56212_",
  "_56213_",
  "_56217_",
  "_56218_",
  "_56219_",
  "_56220_",
  "_56221_",
  "_56222_",
  "_56223_",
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
  "_56324_",
  "_56325_",
  "_56354_",
  "_56387_",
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
  "_56576_",
  "_56584_",
  "_56585_",
  "_56586_",
  "_56587_",
  "_56613_",
  "_56646_",
  "_56675_",
  "_56694_",
  "_56695_",
  "_56696_",
  "_56697_",
  "_56698_",
  "_56699_",
  "_56702_",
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
  "_56726_",
  "_56727_",
  "_56728_",
  "_56729_",
  "_56730_",
  "_56731_",
  "_56732_",
  "_56733_",
  "_56734_",
  "_56735_",
  "_56736_",
  "_56737_",
  "_56738_",
  "_56739_",
  "_56740_",
  "_56741_",
  "_56742_",
  "_56789_",
  "_56818_",
  "_56851_",
  "_56884_",
  "_56885_",
  "_56886_",
  "_56887_",
  "_56888_",
  "_56889_",
  "_56890_",
  "_56891_",
  "_56892_",
  "_56893_",
  "_56894_",
  "_56895_",
  "_56896_",
  "_56897_",
  "_56898_",
  "_56899_",
  "_56900_",
  "_56901_",
  "_56902_",
  "_56903_",
  "_56904_",
  "_56905_",
  "_56906_",
  "_56907_",
  "_56908_",
  "_56909_",
  "_56910_",
  "_56911_",
  "_56913_",
  "_56914_",
  "_56915_",
  "_56916_",
  "_56917_",
  "_56918_",
  "_56919_",
  "_56920_",
  "_56921_",
  "_56922_",
  "_56923_",
  "_56924_",
  "_56925_",
  "_56926_",
  "_56927_",
  "_56928_",
  "_56929_",
  "_56930_",
  "_56931_",
  "_56932_",
  "_56933_",
  "_56935_",
  "_56936_",
  "_56938_",
  "_56939_",
  "_56940_",
  "_56941_",
  "_56942_",
  "_56943_",
  "_56944_",
  "_56945_",
  "_56946_",
  "_56947_",
  "_56948_",
  "_56949_",
  "_56951_",
  "_56952_",
  "_56953_",
  "_56954_",
  "_56955_",
  "_56956_",
  "_56972_",
  "_56973_",
  "_56974_",
  "_56975_",
  "_56976_",
  "_56977_",
  "_56978_",
  "_56979_",
  "_56980_",
  "_56981_",
  "_56982_",
  "_56983_",
  "_56984_",
  "_56987_",
  "_56988_",
  "_56989_",
  "_56990_",
  "_56991_",
  "_56992_",
  "_56993_",
  "_56994_",
  "_56995_",
  "_56996_",
  "_56997_",
  "_56998_",
  "_56999_",
  "_57000_",
  "_57001_",
  "_57002_",
  "_57003_",
  "_57004_",
  "_57005_",
  "_57006_",
  "_57007_",
  "_57008_",
  "_57009_",
  "_57010_",
  "_57011_",
  "_57012_",
  "_57013_",
  "_57014_",
  "_57015_",
  "_57017_",
  "_72165_",
  "_72166_",
  "_72167_",
  "remap2635",
  "remap2636",
  "remap2645",
  "remap2646",
  "remap2666",
  "remap2808",
  "remap2811",
  "remap2812",
]
reason = "the old next-state logic of the changed registers and clock gate enables, which nothing else reads"
