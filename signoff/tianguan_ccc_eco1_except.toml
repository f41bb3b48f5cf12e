# Cells of release 1.2 that the records counter ECO replaces, written by eco/functional_patch.py
[frozen]
reason = "the cells of release 1.2 that the patch replaces, the read select of the configuration registers among them, whose cones the patched synthesis gives anew; they are removed, and nothing else is"
except = [
  "_106080_",
  "_112557_",
  "_112565_",
  "_112566_",
  "_112602_",
  "_113196_",
  "_113229_",
  "_113233_",
  "_113235_",
  "_113368_",
  "_113369_",
  "_113370_",
  "_113371_",
  "_113372_",
  "_113373_",
  "_113434_",
  "_113435_",
  "_113436_",
  "_113437_",
  "_113492_",
  "_115238_",
  "_124040_",
  "_124041_",
  "_124042_",
  "_124043_",
  "_124044_",
  "_124045_",
  "_124046_",
  "_124047_",
  "_124048_",
  "_124049_",
  "_124050_",
  "_124051_",
  "_128917_",
  "_128919_",
  "_128921_",
  "_129029_",
  "_129040_",
  "_129041_",
  "_129042_",
  "_129044_",
  "_129045_",
  "_129047_",
  "_129049_",
  "_129051_",
  "_129052_",
  "_129054_",
  "_129055_",
  "_129057_",
  "_129058_",
  "_129061_",
  "_129062_",
  "_129063_",
  "_129064_",
  "_129065_",
  "_129067_",
  "_129068_",
  "_129069_",
  "_129070_",
  "_129071_",
  "_129072_",
  "_129073_",
  "_129074_",
  "_129075_",
  "_129076_",
  "_129077_",
  "_129078_",
  "_129079_",
  "_129080_",
  "_129369_",
  "_129370_",
  "_129371_",
  "_129419_",
  "_129420_",
  "_129421_",
  "_129422_",
  "_129423_",
  "_129424_",
  "_129425_",
  "_129426_",
  "_129427_",
  "_129428_",
  "_129429_",
  "_129430_",
  "_129431_",
  "_129432_",
  "_129433_",
  "_129434_",
  "_129454_",
  "_129483_",
  "_129484_",
  "_129598_",
  "_129600_",
  "_129601_",
  "_129958_",
  "_148054_",
  "_148055_",
  "_148163_",
  "_148164_",
  "_148165_",
  "_148166_",
  "_148167_",
  "_148168_",
  "_148169_",
  "_148170_",
  "_148171_",
  "_148172_",
  "_148173_",
  "_148174_",
  "_148175_",
  "_148176_",
  "_148177_",
  "_148178_",
  "_148179_",
  "_148180_",
  "_148181_",
  "_148182_",
  "_148183_",
  "_148184_",
  "_148185_",
  "_148186_",
  "_148187_",
  "_148188_",
  "_148189_",
  "_148190_",
  "_148191_",
  "_148192_",
  "_148193_",
  "_148194_",
  "_148195_",
  "_148196_",
  "_153677_",
  "_153795_",
  "_153796_",
  "_153797_",
  "_153798_",
  "_153799_",
  "_153800_",
  "_153801_",
  "_153803_",
  "_153804_",
  "_153805_",
  "_153806_",
  "_153807_",
  "_153808_",
  "_153809_",
  "_153810_",
  "_153811_",
  "_153812_",
  "_153813_",
  "_153814_",
  "_153815_",
  "_153816_",
  "_153817_",
  "_153818_",
  "_153819_",
  "_153820_",
  "_153821_",
  "_153822_",
  "_153823_",
  "_153824_",
  "_153874_",
  "_153875_",
  "_153876_",
  "_153877_",
  "_153878_",
  "_153879_",
  "_153880_",
  "_153881_",
  "_153882_",
  "_153883_",
  "_153884_",
  "_153885_",
  "_153886_",
  "_153887_",
  "_153888_",
  "_153889_",
  "_153890_",
  "_153891_",
  "_153892_",
  "_153893_",
  "_153894_",
  "_153895_",
  "_153896_",
  "_153897_",
  "_153898_",
  "_153899_",
  "_153900_",
  "_153901_",
  "_154179_",
  "_154180_",
  "_154181_",
  "_154182_",
  "_154183_",
  "_154184_",
  "_154185_",
  "_154186_",
  "_154187_",
  "_154188_",
  "_154189_",
  "_154190_",
  "_154191_",
  "_154192_",
  "_154193_",
  "_154194_",
  "_154195_",
  "_154196_",
  "_154198_",
  "_154199_",
  "_154200_",
  "_154201_",
  "_154202_",
  "_154203_",
  "_154204_",
  "_154205_",
  "_154206_",
  "_154207_",
  "_154208_",
  "_154209_",
  "_154210_",
  "_154211_",
  "_154212_",
  "_154213_",
  "_154214_",
  "_154215_",
  "_154216_",
  "_154217_",
  "_154218_",
  "_154219_",
  "_154220_",
  "_154221_",
  "_154222_",
  "_154223_",
  "_154224_",
  "_154225_",
  "_154226_",
  "_154227_",
  "_154228_",
  "_154229_",
  "_154230_",
  "_154231_",
  "_154232_",
  "_154233_",
  "_154234_",
  "_154235_",
  "_154236_",
  "_154237_",
  "_154238_",
  "_154239_",
  "_154240_",
  "_154241_",
  "_154242_",
  "_154243_",
  "_154244_",
  "_154245_",
  "_154246_",
  "_154247_",
  "_154248_",
  "_154249_",
  "_154250_",
  "_154251_",
  "_154252_",
  "_154253_",
  "_154254_",
  "_154255_",
  "_154256_",
  "_154257_",
  "_154258_",
  "_154259_",
  "_154260_",
  "_154261_",
  "_154262_",
  "_154263_",
  "_154283_",
  "_154284_",
  "_154285_",
  "_154286_",
  "_154287_",
  "_154288_",
  "_154289_",
  "_154290_",
  "_154291_",
  "_154292_",
  "_154293_",
  "_154447_",
  "_154448_",
  "_154449_",
  "_154450_",
  "_154451_",
  "_154452_",
  "_154453_",
  "_154454_",
  "_154455_",
  "_154456_",
  "_154457_",
  "_154458_",
  "_154459_",
  "_154460_",
  "_154461_",
  "_154462_",
  "_154463_",
  "_154464_",
  "_154465_",
  "_154466_",
  "_154467_",
  "_154468_",
  "_154469_",
  "_154470_",
  "_154471_",
  "_154472_",
  "_154473_",
  "_154474_",
  "_154475_",
  "_154476_",
  "_154477_",
  "_154478_",
  "_154479_",
  "_154480_",
  "_154481_",
  "_154482_",
  "_154483_",
  "_154484_",
  "_154485_",
  "_154486_",
  "_154487_",
  "_154488_",
  "_154489_",
  "_154490_",
  "_154506_",
  "_154507_",
  "_154508_",
  "_154509_",
  "_154510_",
  "_154511_",
  "_154512_",
  "_154513_",
  "_154514_",
  "_154515_",
  "_154516_",
  "_154517_",
  "_154518_",
  "_155544_",
  "_155545_",
  "_155546_",
  "_155547_",
  "_155548_",
  "_155549_",
  "_155550_",
  "_155551_",
  "_155552_",
  "_155553_",
  "_155554_",
  "_155555_",
  "_155556_",
  "_155557_",
  "_160089_",
  "_160090_",
  "_160091_",
  "_160092_",
  "_160093_",
  "_160094_",
  "_160095_",
  "_160096_",
  "_160097_",
  "_160098_",
  "_160099_",
  "_160100_",
  "_160101_",
  "_160102_",
  "_160103_",
  "_160104_",
  "_160105_",
  "_160106_",
  "_160107_",
  "_160108_",
  "_160109_",
  "_160110_",
  "_160111_",
  "_160112_",
  "_160113_",
  "_160114_",
  "_160295_",
  "_160296_",
  "_160297_",
  "_160298_",
  "_160299_",
  "_160300_",
  "_160301_",
  "_160302_",
  "_160303_",
  "_160304_",
  "_160305_",
  "_160306_",
  "_160307_",
  "_160308_",
  "_160309_",
  "_160310_",
  "_160311_",
  "_160312_",
  "_160313_",
  "_160314_",
  "_160315_",
  "_160316_",
  "_160317_",
  "_160318_",
  "_160319_",
  "_160320_",
  "_160321_",
  "_160322_",
  "_160323_",
  "_160324_",
  "_160325_",
  "_160326_",
  "_160327_",
  "_160328_",
  "_160329_",
  "_160330_",
  "_160331_",
  "_160332_",
  "_160333_",
  "_160334_",
  "_160335_",
  "_160336_",
  "_160337_",
  "_160338_",
  "_160339_",
  "_160340_",
  "_160341_",
  "_160342_",
  "_160343_",
  "_160344_",
  "_160345_",
  "_160346_",
  "_160347_",
  "_160348_",
  "_160349_",
  "_160350_",
  "_160351_",
  "_160352_",
  "_160514_",
  "_160515_",
  "_160518_",
  "_160519_",
  "_160520_",
  "_160521_",
  "_160522_",
  "_160523_",
  "_160524_",
  "_160525_",
  "_160526_",
  "_160527_",
  "_160528_",
  "_160529_",
  "_160532_",
  "_160533_",
  "_160534_",
  "_160535_",
  "_160536_",
  "_160537_",
  "_160627_",
  "_160628_",
  "_160629_",
  "_160630_",
  "_160631_",
  "_160632_",
  "_160633_",
  "_160634_",
  "_160635_",
  "_160636_",
  "_160777_",
  "_160778_",
  "_162465_",
  "_162466_",
  "_162467_",
  "_162468_",
  "_162469_",
  "_162470_",
  "_162588_",
  "_162589_",
  "_162590_",
  "_162591_",
  "_162702_",
  "_162703_",
  "_162704_",
  "_162705_",
  "_162807_",
  "_162946_",
  "_162948_",
  "_162949_",
  "_162950_",
  "_162951_",
  "_162952_",
  "_162953_",
  "_162954_",
  "_162955_",
  "_162956_",
  "_162957_",
  "_162958_",
  "_162959_",
  "_162960_",
  "_162997_",
  "_163071_",
  "_163072_",
  "_163073_",
  "_163074_",
  "_163075_",
  "_163076_",
  "_163077_",
  "_163078_",
  "_163079_",
  "_163080_",
  "_163081_",
  "_163082_",
  "_163083_",
  "_163084_",
  "_163085_",
  "_163086_",
  "_163087_",
  "_163088_",
  "_163156_",
  "_163294_",
  "_163295_",
  "_163296_",
  "_163297_",
  "_163383_",
  "_163489_",
  "_163492_",
  "_163493_",
  "_163494_",
  "_163496_",
  "_163498_",
  "_163499_",
  "_163500_",
  "_163502_",
  "_163503_",
  "_163504_",
  "_163505_",
  "_163506_",
  "_163507_",
  "_163508_",
  "_163509_",
  "_163510_",
  "_163511_",
  "_163512_",
  "_163513_",
  "_163514_",
  "_163515_",
  "_163516_",
  "_163517_",
  "_163518_",
  "_163519_",
  "_163520_",
  "_163521_",
  "_163522_",
  "_163727_",
  "_163744_",
  "_163786_",
  "_166701_",
  "_166702_",
  "_166703_",
  "_166805_",
  "_166806_",
  "_166807_",
  "_166812_",
  "_166813_",
  "_166814_",
  "_166815_",
  "_166906_",
  "_166907_",
  "_166910_",
  "_166911_",
  "_166912_",
  "_166913_",
  "_166914_",
  "_166915_",
  "_166922_",
  "_166923_",
  "_166971_",
  "_166972_",
  "_166975_",
  "_166976_",
  "_166977_",
  "_166978_",
  "_166979_",
  "_166980_",
  "_166983_",
  "_166984_",
  "_166985_",
  "_166986_",
  "_167089_",
  "_167090_",
  "_167104_",
  "_167131_",
  "_167199_",
  "_167200_",
  "_169214_",
  "_169280_",
  "_169281_",
  "_169283_",
  "_169697_",
  "load_slew33016",
  "load_slew33021",
  "load_slew33029",
  "load_slew35401",
  "load_slew35404",
  "load_slew35405",
  "rebuffer25023",
  "rebuffer25045",
  "rebuffer25064",
  "rebuffer25068",
  "rebuffer25073",
  "rebuffer25077",
  "rebuffer25091",
  "rebuffer25097",
  "rebuffer25098",
  "rebuffer25100",
  "rebuffer25101",
  "rebuffer25102",
  "rebuffer25103",
  "rebuffer25104",
  "rebuffer26135",
  "rebuffer26370",
  "rebuffer26371",
  "rebuffer26728",
  "rebuffer26729",
  "rebuffer26730",
  "rebuffer26731",
  "rebuffer26735",
  "rebuffer26754",
  "rebuffer26755",
  "rebuffer26766",
  "rebuffer29448",
  "rebuffer29461",
  "rebuffer29463",
  "rebuffer29793",
  "rebuffer29794",
  "rebuffer29795",
  "rebuffer29814",
  "rebuffer29815",
  "rebuffer30011",
  "rebuffer30013",
  "rebuffer30135",
  "rebuffer30136",
  "rebuffer30137",
  "rebuffer30138",
  "rebuffer30139",
  "rebuffer30140",
  "rebuffer30141",
  "rebuffer30142",
  "rebuffer30249",
  "rebuffer30258",
  "rebuffer30263",
  "rebuffer30972",
  "rebuffer30981",
  "rebuffer30993",
  "rebuffer31020",
  "rebuffer31260",
  "rebuffer31261",
  "rebuffer31860",
  "rebuffer31862",
  "rebuffer31863",
  "rebuffer31876",
  "rebuffer31878",
  "rebuffer32071",
  "rebuffer32072",
  "rebuffer32362",
  "rebuffer32365",
  "rebuffer32366",
  "rebuffer32400",
  "rebuffer32401",
  "rebuffer32404",
  "rebuffer32516",
  "rebuffer34821",
  "rebuffer34822",
  "rebuffer34872",
  "rebuffer34935",
  "rebuffer35000",
  "rebuffer35001",
  "rebuffer35008",
  "rebuffer35009",
  "rebuffer35221",
  "rebuffer35432",
  "rebuffer35433",
  "rebuffer35439",
  "rebuffer35440",
  "rebuffer35441",
  "rebuffer35556",
  "remap35140",
  "remap35141",
]
