# written by make eco-cones (scripts/eco_cones.py): the start's cells whose every load the
# revision takes away
[frozen]
except = [
  "_41702_",
  "_41703_",
  "_42062_",
  "_42063_",
  "_42128_",
  "_42129_",
  "_42190_",
  "_42191_",
  "_42255_",
  "_42256_",
  "_42271_",
  "_42272_",
  "_42335_",
  "_42336_",
  "_42410_",
  "_42411_",
  "_42473_",
  "_42474_",
  "_42494_",
  "_42526_",
  "_42527_",
  "_42528_",
  "_42529_",
  "_42530_",
  "_42869_",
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
  "_53895_",
  "_53896_",
  "_53897_",
  "_53898_",
  "_53899_",
  "_53947_",
  "_53948_",
  "_53949_",
  "_53950_",
  "_53951_",
  "_54577_",
  "_54705_",
  "_56113_",
  "_56200_",
  "_56202_",
  "_56203_",
  "_56205_",
  "_56207_",
  "_56208_",
  "_56210_",
  "_56213_",
  "_56217_",
  "_56218_",
  "_56219_",
  "_56220_",
  "_56221_",
  "_56222_",
  "_56223_",
  "_56225_",
  "_56227_",
  "_56228_",
  "_56230_",
  "_56232_",
  "_56233_",
  "_56236_",
  "_56238_",
  "_56239_",
  "_56242_",
  "_56243_",
  "_56244_",
  "_56245_",
  "_56247_",
  "_56248_",
  "_56249_",
  "_56252_",
  "_56254_",
  "_56256_",
  "_56257_",
  "_56258_",
  "_56259_",
  "_56261_",
  "_56262_",
  "_56263_",
  "_56266_",
  "_56268_",
  "_56269_",
  "_56271_",
  "_56272_",
  "_56273_",
  "_56274_",
  "_56423_",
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
  "_56437_",
  "_56438_",
  "_56440_",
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
  "_56473_",
  "_56474_",
  "_56475_",
  "_56476_",
  "_56477_",
  "_56478_",
  "_56480_",
  "_56481_",
  "_56482_",
  "_56483_",
  "_56484_",
  "_56485_",
  "_56487_",
  "_56488_",
  "_56489_",
  "_56490_",
  "_56491_",
  "_56493_",
  "_56494_",
  "_56495_",
  "_56496_",
  "_56497_",
  "_56498_",
  "_56499_",
  "_56500_",
  "_56506_",
  "_56507_",
  "_56508_",
  "_56509_",
  "_56511_",
  "_56512_",
  "_56514_",
  "_56516_",
  "_56518_",
  "_56520_",
  "_56521_",
  "_56524_",
  "_56526_",
  "_56528_",
  "_56529_",
  "_56531_",
  "_56532_",
  "_56534_",
  "_56535_",
  "_56537_",
  "_56538_",
  "_56539_",
  "_56540_",
  "_56541_",
  "_56542_",
  "_56543_",
  "_56587_",
  "_56705_",
  "_56707_",
  "_56708_",
  "_56711_",
  "_56713_",
  "_56715_",
  "_56716_",
  "_56717_",
  "_56719_",
  "_56722_",
  "_56724_",
  "_56726_",
  "_56727_",
  "_56729_",
  "_56731_",
  "_56732_",
  "_56734_",
  "_56735_",
  "_56736_",
  "_56739_",
  "_56741_",
  "_56742_",
  "_56887_",
  "_56895_",
  "_56897_",
  "_56898_",
  "_56901_",
  "_56903_",
  "_56906_",
  "_56909_",
  "_56910_",
  "_56911_",
  "_56914_",
  "_56916_",
  "_56918_",
  "_56919_",
  "_56920_",
  "_56923_",
  "_56924_",
  "_56925_",
  "_56928_",
  "_56930_",
  "_56932_",
  "_56935_",
  "_56936_",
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
  "_56954_",
  "_56955_",
  "_56956_",
  "_56974_",
  "_56976_",
  "_56978_",
  "_56979_",
  "_56981_",
  "_56984_",
  "_56988_",
  "_56989_",
  "_56990_",
  "_56991_",
  "_56992_",
  "_56993_",
  "_56994_",
  "_56995_",
  "_56996_",
  "_56998_",
  "_57000_",
  "_57002_",
  "_57004_",
  "_57005_",
  "_57007_",
  "_57008_",
  "_57009_",
  "_57011_",
  "_57013_",
  "_57014_",
  "_57017_",
  "_72165_",
  "_72166_",
  "_72167_",
]
reason = "the old next-state logic of the changed registers and clock gate enables, which nothing else reads"
