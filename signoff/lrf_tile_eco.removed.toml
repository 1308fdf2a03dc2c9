# written by make eco-cones (scripts/eco_cones.py): the start's cells whose every load the
# revision takes away
[frozen]
except = [
  "_42062_",
  "_42063_",
  "_42128_",
  "_42129_",
  "_42187_",
  "_42190_",
  "_42191_",
  "_42252_",
  "_42255_",
  "_42256_",
  "_42268_",
  "_42271_",
  "_42272_",
  "_42332_",
  "_42335_",
  "_42336_",
  "_42407_",
  "_42410_",
  "_42411_",
  "_42470_",
  "_42473_",
  "_42474_",
  "_42494_",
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
  "_56457_",
  "_56459_",
  "_56514_",
  "_56520_",
  "_56521_",
  "_56526_",
  "_56527_",
  "_56529_",
  "_56530_",
  "_56531_",
  "_56532_",
  "_56537_",
  "_56538_",
  "_56540_",
  "_56541_",
  "_56542_",
  "_56887_",
  "_56895_",
  "_56897_",
  "_56898_",
  "_56903_",
  "_56909_",
  "_56910_",
  "_56911_",
  "_56914_",
  "_56918_",
  "_56919_",
  "_56920_",
  "_56925_",
  "_56930_",
  "_56932_",
  "_72165_",
  "_72166_",
  "_72167_",
]
reason = "the old next-state logic of the changed registers and clock gate enables, which nothing else reads"
