include = "signoff/rtmr_top_eco1.limits.toml"
name = "rtmr_top_eco1"
design = "eco/rtmr_top_eco1.json"

# the patched sources' netlist, and the layout of the ECO stage on the frozen top
[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# Release 1.2's routed top. A functional change leaves its ports, pins, outline, placement and
# clock tree whole; only the cells of the replaced cones go, and the new registers join the tree.
[frozen]
start = "build/flow/rtmr_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The patch replaces the deskew's wild_held and wild_address by wild_marked, and adds overrun, after_bad_eieos, missed and missed_words in each lane. Those registers leave or join the leaves of their clock trees, and the frozen gates of the cones that the new cones replace are removed once they have no loads; no other cell moves."
except = [
    # registers that the patch adds and removes, in every lane
    "g_deskew[*].u_deskew.wild_marked[*]*", "g_deskew[*].u_deskew.overrun*",
    "g_deskew[*].u_deskew.after_bad_eieos*", "g_deskew[*].u_deskew.missed$*",
    "g_deskew[*].u_deskew.missed_words[*]*",
    "g_deskew[*].u_deskew.wild_held*", "g_deskew[*].u_deskew.wild_address[*]*",
    # frozen gates of the replaced cones, left without loads (written by scripts/eco_except.py)
    "_18974_", "_18975_", "_18976_", "_18978_", "_19211_", "_19213_", "_19323_", "_19326_",
    "_19328_", "_19329_", "_21437_", "_23874_", "_24110_", "_24112_", "_24113_", "_24114_",
    "_24115_", "_24116_", "_24117_", "_24118_", "_24119_", "_24120_", "_24121_", "_24122_",
    "_24123_", "_24124_", "_24145_", "_24147_", "_24157_", "_24163_", "_24167_", "_24172_",
    "_24173_", "_24174_", "_24175_", "_24181_", "_24183_", "_24184_", "_24214_", "_24215_",
    "_24216_", "_24254_", "_24270_", "_24271_", "_24272_", "_24273_", "_24274_", "_24275_",
    "_24276_", "_24277_", "_24278_", "_24279_", "_24280_", "_24281_", "_24282_", "_24283_",
    "_24287_", "_24288_", "_24289_", "_24290_", "_24291_", "_24292_", "_24293_", "_24294_",
    "_24298_", "_24299_", "_24301_", "_24302_", "_24303_", "_24306_", "_24307_", "_24309_",
    "_24312_", "_24313_", "_24314_", "_24315_", "_24316_", "_24317_", "_24318_", "_24319_",
    "_24321_", "_24322_", "_24323_", "_24325_", "_24327_", "_24328_", "_24329_", "_24330_",
    "_24331_", "_24332_", "_24335_", "_24336_", "_24337_", "_24338_", "_24339_", "_24340_",
    "_24341_", "_24342_", "_24343_", "_24347_", "_24348_", "_24349_", "_24353_", "_24354_",
    "_24366_", "_24367_", "_24368_", "_24369_", "_24370_", "_24371_", "_24372_", "_24373_",
    "_24374_", "_24375_", "_24376_", "_24377_", "_24378_", "_24379_", "_24380_", "_24381_",
    "_24383_", "_24384_", "_24385_", "_24386_", "_24387_", "_24388_", "_24389_", "_24390_",
    "_24391_", "_24392_", "_24393_", "_24394_", "_24397_", "_24398_", "_24399_", "_24401_",
    "_24402_", "_24403_", "_24404_", "_24405_", "_24406_", "_24407_", "_24408_", "_24410_",
    "_24411_", "_24412_", "_24413_", "_24414_", "_24418_", "_24420_", "_24421_", "_24422_",
    "_24425_", "_24431_", "_24432_", "_24433_", "_24434_", "_24435_", "_24436_", "_24437_",
    "_24438_", "_24439_", "_24440_", "_24441_", "_24442_", "_24443_", "_24445_", "_24452_",
    "_24454_", "_24470_", "_24481_", "_24492_", "_24493_", "_24511_", "_24522_", "_24538_",
    "_24539_", "_24540_", "_24541_", "_24542_", "_24543_", "_24544_", "_24545_", "_24546_",
    "_24547_", "_24548_", "_24549_", "_24550_", "_24551_", "_24555_", "_24556_", "_24557_",
    "_24558_", "_24559_", "_24560_", "_24561_", "_24563_", "_24564_", "_24566_", "_24574_",
    "_24576_", "_24577_", "_24578_", "_24581_", "_24582_", "_24583_", "_24584_", "_24588_",
    "_24589_", "_24590_", "_24591_", "_24592_", "_24593_", "_24594_", "_24595_", "_24596_",
    "_24597_", "_24598_", "_24599_", "_24600_", "_24601_", "_24602_", "_24603_", "_24604_",
    "_24605_", "_24606_", "_24607_", "_24608_", "_24609_", "_24610_", "_24611_", "_24612_",
    "_24613_", "_24614_", "_24615_", "_24649_", "_24654_", "_24658_", "_24659_", "_24661_",
    "_24666_", "_24668_", "_24669_", "_24670_", "_24673_", "_24674_", "_24675_", "_24676_",
    "_24678_", "_24679_", "_24680_", "_24681_", "_24682_", "_24683_", "_24684_", "_24685_",
    "_24686_", "_24687_", "_24688_", "_24689_", "_24690_", "_24691_", "_24692_", "_24693_",
    "_24694_", "_24695_", "_24696_", "_24697_", "_24698_", "_24699_", "_24700_", "_24701_",
    "_24702_", "_24703_", "_24704_", "_24707_", "_24708_", "_24710_", "_24711_", "_24714_",
    "_24715_", "_24717_", "_24718_", "_24719_", "_24721_", "_24722_", "_24723_", "_24724_",
    "_24726_", "_24727_", "_24728_", "_24729_", "_24730_", "_24731_", "_24732_", "_24733_",
    "_24734_", "_24735_", "_24736_", "_24738_", "_24739_", "_24740_", "_24741_", "_24742_",
    "_24743_", "_24744_", "_24745_", "_24746_", "_24747_", "_24748_", "_24749_", "_24750_",
    "_24751_", "_24752_", "_24753_", "_24754_", "_24755_", "_24756_", "_24757_", "_24760_",
    "_24763_", "_24764_", "_24765_", "_24766_", "_24767_", "_24770_", "_24771_", "_24772_",
    "_24773_", "_24775_", "_24776_", "_24777_", "_24778_", "_24779_", "_24780_", "_24781_",
    "_24782_", "_24785_", "_24786_", "_24787_", "_24788_", "_24789_", "_24790_", "_24791_",
    "_24792_", "_24793_", "_24794_", "_24795_", "_24796_", "_24797_", "_24798_", "_24799_",
    "_24800_", "_24801_", "_24802_", "_24803_", "_24804_", "_24805_", "_24806_", "_24809_",
    "_24810_", "_24812_", "_24819_", "_24821_", "_24822_", "_24823_", "_24826_", "_24827_",
    "_24828_", "_24829_", "_24830_", "_24831_", "_24832_", "_24833_", "_24834_", "_24836_",
    "_24837_", "_24838_", "_24839_", "_24840_", "_24841_", "_24842_", "_24843_", "_24844_",
    "_24845_", "_24846_", "_24847_", "_24848_", "_24849_", "_24850_", "_24851_", "_24852_",
    "_24853_", "_24854_", "_24855_", "_24856_", "_24857_", "_24858_", "_24861_", "_24862_",
    "_24864_", "_24868_", "_24869_", "_24870_", "_24872_", "_24873_", "_24874_", "_24875_",
    "_24876_", "_24878_", "_24879_", "_24880_", "_24882_", "_24883_", "_24884_", "_24885_",
    "_24886_", "_24887_", "_24888_", "_24889_", "_24890_", "_24891_", "_24892_", "_24893_",
    "_24894_", "_24895_", "_24896_", "_24897_", "_24898_", "_24899_", "_24900_", "_24902_",
    "_24903_", "_24904_", "_24905_", "_24906_", "_24907_", "_24908_", "_24909_", "_24912_",
    "_24913_", "_24914_", "_24915_", "_24916_", "_24917_", "_24918_", "_24919_", "_24920_",
    "_24922_", "_24927_", "_24929_", "_24930_", "_24931_", "_24932_", "_24933_", "_24934_",
    "_24935_", "_24939_", "_24940_", "_24941_", "_24942_", "_24943_", "_24944_", "_24945_",
    "_24946_", "_24947_", "_24948_", "_24949_", "_24950_", "_24951_", "_24952_", "_24953_",
    "_24954_", "_24955_", "_24956_", "_24958_", "_24972_", "_24973_", "_24974_", "_24975_",
    "_24976_", "_24977_", "_24978_", "_24979_", "_24982_", "_24983_", "_24985_", "_24995_",
    "_24997_", "_24998_", "_24999_", "_25002_", "_25003_", "_25004_", "_25005_", "_25006_",
    "_25007_", "_25008_", "_25009_", "_25011_", "_25224_", "_25231_", "_25238_", "_25245_",
    "_25252_", "_25259_", "_25266_", "_25273_", "_25275_", "_25277_", "_25278_", "_25280_",
    "_25281_", "_25282_", "_25283_", "_25285_", "_25289_", "_25290_", "_25292_", "_25293_",
    "_25294_", "_25295_", "_25296_", "_25297_", "_25298_", "_25301_", "_25302_", "_25303_",
    "_25304_", "_25306_", "_25307_", "_25308_", "_25309_", "_25310_", "_25312_", "_25314_",
    "_25315_", "_25316_", "_25317_", "_25319_", "_25320_", "_25321_", "_25323_", "_25325_",
    "_25326_", "_25327_", "_25329_", "_25330_", "_25331_", "_25332_", "_25333_", "_25334_",
    "_25336_", "_25337_", "_25338_", "_25339_", "_25340_", "_25341_", "_25342_", "_25344_",
    "_25345_", "_25346_", "_25347_", "_25348_", "_25350_", "_25351_", "_25353_", "_25354_",
    "_25355_", "_25357_", "_25358_", "_25359_", "_25360_", "_25362_", "_25363_", "_25364_",
    "_25365_", "_25367_", "_25368_", "_25369_", "_25370_", "_25372_", "_25373_", "_25374_",
    "_25375_", "_25376_", "_25377_", "_25378_", "_25379_", "_25380_", "_25381_", "_25382_",
    "_25383_", "_25384_", "_25385_", "_25386_", "_25387_", "_25388_", "_25389_", "_25391_",
    "_25392_", "_25393_", "_25394_", "_25395_", "_25396_", "_25397_", "_25398_", "_25399_",
    "_25400_", "_25401_", "_25402_", "_25403_", "_25404_", "_25405_", "_25406_", "_25407_",
    "_25408_", "_25409_", "_25410_", "_25411_", "_25412_", "_25413_", "_25414_", "_25415_",
    "_25416_", "_25417_", "_25418_", "_25419_", "_25420_", "_25421_", "_25422_", "_25423_",
    "_25424_", "_25425_", "_25427_", "_25428_", "_25429_", "_25430_", "_25431_", "_25432_",
    "_25433_", "_25436_", "_25437_", "_25438_", "_25439_", "_25440_", "_25442_", "_25443_",
    "_25444_", "_25445_", "_25446_", "_25447_", "_25450_", "_25451_", "_25453_", "_25454_",
    "_25455_", "_25456_", "_25457_", "_25458_", "_25460_", "_25461_", "_25462_", "_25463_",
    "_25464_", "_25466_", "_25469_", "_25470_", "_25471_", "_25472_", "_25474_", "_25475_",
    "_25477_", "_25478_", "_25479_", "_25481_", "_25482_", "_25484_", "_25485_", "_25486_",
    "_25642_", "_25643_", "_25645_", "_25646_", "_25647_", "_25648_", "_25649_", "_25650_",
    "_25651_", "_25652_", "_25653_", "_25654_", "_25655_", "_25656_", "_25657_", "_25658_",
    "_25659_", "_25660_", "_25661_", "_25662_", "_25663_", "_25664_", "_25665_", "_25666_",
    "_25667_", "_25668_", "_25669_", "_25670_", "_25672_", "_25673_", "_25674_", "_25675_",
    "_25676_", "_25677_", "_25680_", "_25681_", "_25682_", "_25683_", "_25684_", "_25688_",
    "_25689_", "_25690_", "_25691_", "_25712_", "_25713_", "_25714_", "_25727_", "_25728_",
    "_25729_", "_25730_", "_25732_", "_25735_", "_25740_", "_25743_", "_25744_", "_25747_",
    "_25748_", "_25750_", "_25751_", "_25753_", "_25754_", "_25755_", "_25756_", "_25757_",
    "_25758_", "_25759_", "_25760_", "_25761_", "_25765_", "_25767_", "_25768_", "_25769_",
    "_25771_", "_25774_", "_25776_", "_25778_", "_25779_", "_25781_", "_25783_", "_25784_",
    "_25786_", "_25789_", "_25790_", "_25791_", "_25793_", "_25794_", "_25795_", "_25833_",
    "_25834_", "_25835_", "_25836_", "_25839_", "_25840_", "_25841_", "_25843_", "_25844_",
    "_25845_", "_25846_", "_25847_", "_25848_", "_25849_", "_25850_", "_25851_", "_25852_",
    "_25853_", "_25854_", "_25855_", "_25856_", "_25857_", "_25858_", "_25859_", "_25861_",
    "_25863_", "_25866_", "_25868_", "_25871_", "_25872_", "_25874_", "_25875_", "_25876_",
    "_25878_", "_25879_", "_25880_", "_25881_", "_25882_", "_25883_", "_25884_", "_25885_",
    "_25886_", "_25887_", "_25888_", "_25890_", "_25912_", "_25926_", "_25927_", "_25929_",
    "_25930_", "_25931_", "_25934_", "_25935_", "_25936_", "_25937_", "_25938_", "_25939_",
    "_25940_", "_25941_", "_25942_", "_25943_", "_25945_", "_25947_", "_25948_", "_25950_",
    "_25953_", "_25955_", "_25957_", "_25958_", "_25959_", "_25961_", "_25962_", "_25963_",
    "_25964_", "_25965_", "_25966_", "_25967_", "_25968_", "_25969_", "_26007_", "_26008_",
    "_26009_", "_26010_", "_26011_", "_26012_", "_26019_", "_26020_", "_26021_", "_26022_",
    "_26023_", "_26024_", "_26025_", "_26026_", "_26027_", "_26028_", "_26029_", "_26031_",
    "_26034_", "_26035_", "_26036_", "_26038_", "_26040_", "_26042_", "_26043_", "_26044_",
    "_26045_", "_26046_", "_26047_", "_26048_", "_26049_", "_26050_", "_26051_", "_26052_",
    "_26053_", "_26054_", "_26063_", "_26091_", "_26092_", "_26093_", "_26094_", "_26095_",
    "_26096_", "_26107_", "_26109_", "_26110_", "_26111_", "_26115_", "_26116_", "_26117_",
    "_26118_", "_26121_", "_26124_", "_26125_", "_26126_", "_26127_", "_26128_", "_26129_",
    "_26130_", "_26131_", "_26132_", "_26133_", "_26134_", "_26135_", "_26136_", "_26137_",
    "_26138_", "_26139_", "_26140_", "_26141_", "_26143_", "_26144_", "_26145_", "_26183_",
    "_26184_", "_26185_", "_26186_", "_26189_", "_26190_", "_26191_", "_26193_", "_26194_",
    "_26195_", "_26196_", "_26197_", "_26201_", "_26202_", "_26203_", "_26204_", "_26205_",
    "_26206_", "_26207_", "_26208_", "_26209_", "_26210_", "_26211_", "_26212_", "_26214_",
    "_26215_", "_26217_", "_26218_", "_26220_", "_26222_", "_26223_", "_26224_", "_26225_",
    "_26227_", "_26228_", "_26229_", "_26230_", "_26231_", "_26253_", "_26267_", "_26268_",
    "_26269_", "_26270_", "_26271_", "_26274_", "_26277_", "_26280_", "_26283_", "_26284_",
    "_26285_", "_26286_", "_26287_", "_26288_", "_26289_", "_26290_", "_26291_", "_26293_",
    "_26296_", "_26298_", "_26301_", "_26303_", "_26305_", "_26307_", "_26309_", "_26310_",
    "_26311_", "_26312_", "_26313_", "_26314_", "_26315_", "_26316_", "_26317_", "_26570_",
    "_26571_", "_26572_", "_26573_", "_26574_", "_26575_", "_26576_", "_26577_", "_26578_",
    "_26579_", "_26581_", "_26582_", "_26584_", "_26585_", "_26586_", "_26587_", "_26588_",
    "_26590_", "_26591_", "_26592_", "_26593_", "_26594_", "_26595_", "_26596_", "_26597_",
    "_26598_", "_26599_", "_26600_", "_26601_", "_26602_", "_26603_", "_26604_", "_26605_",
    "_26606_", "_26608_", "_26609_", "_26610_", "_26611_", "_26612_", "_26613_", "_26614_",
    "_26616_", "_26617_", "_26618_", "_26619_", "_26620_", "_26621_", "_26622_", "_26623_",
    "_26624_", "_26625_", "_26626_", "_26627_", "_26628_", "_26629_", "_26630_", "_26631_",
    "_26632_", "_26633_", "_26634_", "_26635_", "_26636_", "_26637_", "_26638_", "_26639_",
    "_26640_", "_26643_", "_26644_", "_26677_", "_26712_", "_26744_", "_26774_", "_26809_",
    "_26873_", "_26907_", "_26933_", "_26934_", "_26935_", "_26936_", "_26937_", "_26938_",
    "_26939_", "_26940_", "_26941_", "_26942_", "_26943_", "_26944_", "_26945_", "_26946_",
    "_26947_", "_26948_", "_26949_", "_26950_", "_26951_", "_26952_", "_26953_", "_26954_",
    "_26955_", "_26956_", "_26957_", "_26958_", "_26959_", "_26960_", "_26961_", "_26962_",
    "_26963_", "_26964_", "_26965_", "_26966_", "_26967_", "_26968_", "_26969_", "_26970_",
    "_26971_", "_26972_", "_26973_", "_26974_", "_26975_", "_26976_", "_26977_", "_26978_",
    "_26979_", "_26980_", "_26981_", "_26982_", "_26983_", "_26984_", "_26985_", "_26986_",
    "_26987_", "_26988_", "_26989_", "_26990_", "_26991_", "_26992_", "_26993_", "_26994_",
    "_26995_", "_26996_", "_26997_", "_26998_", "_26999_", "_27000_", "_27001_", "_27002_",
    "_27003_", "_27004_", "_27005_", "_27006_", "_27007_", "_27008_", "_27009_", "_27010_",
    "_27011_", "_27012_", "_27013_", "_27014_", "_27015_", "_27016_", "_27017_", "_27018_",
    "_27019_", "_27020_", "_27021_", "_27022_", "_27023_", "_27024_", "_27025_", "_27026_",
    "_27027_", "_27028_", "_27029_", "_27030_", "_27031_", "_27032_", "_27033_", "_27034_",
    "_27035_", "_27036_", "_27984_", "_27985_", "_27986_", "_27987_", "_27988_", "_27989_",
    "_27990_", "_27991_", "_27992_", "_27993_", "_27994_", "_27995_", "_27996_", "_27997_",
    "_27999_", "_28000_", "_28001_", "_28002_", "_28003_", "_28004_", "_28005_", "_28006_",
    "_28007_", "_28008_", "_28009_", "_28010_", "_28011_", "_28012_", "_28013_", "_28067_",
    "_28068_", "_28069_", "_28070_", "_28071_", "_28072_", "_28073_", "_28074_", "_28075_",
    "_28076_", "_28079_", "_28080_", "_28085_", "_28086_", "_28087_", "_28088_", "_28089_",
    "_28090_", "_28091_", "_28092_", "_28093_", "_28094_", "_28096_", "_28098_", "_28101_",
    "_28102_", "_28103_", "_28104_", "_28105_", "_28106_", "_28107_", "_28108_", "_28109_",
    "_28110_", "_28111_", "_28114_", "_28119_", "_28120_", "_28121_", "_28122_", "_28126_",
    "_28127_", "_28129_", "_28130_", "_28131_", "_28132_", "_28133_", "_28134_", "_28135_",
    "_28411_", "_28412_", "_28465_", "_28467_", "_28468_", "_28469_", "_28471_", "_28472_",
    "_28473_", "_28474_", "_28475_", "_28476_", "_28477_", "_28478_", "_28479_", "_28480_",
    "_28481_", "_28482_", "_28580_", "_28592_", "_28593_", "_28594_", "_28596_", "_28597_",
    "_28598_", "_28599_", "_28600_", "_28601_", "_28602_", "_28603_", "_28604_", "_28605_",
    "_28606_", "_28607_", "_28608_", "_28609_", "_28610_", "_28611_", "_28612_", "_28613_",
    "_28614_", "_28615_", "_28616_", "_28617_", "_28618_", "_28621_", "_28624_", "_28625_",
    "_28628_", "_28629_", "_28631_", "_28632_", "_28633_", "_28634_", "_28635_", "_28638_",
    "_28639_", "_28640_", "_28641_", "_28644_", "_28645_", "_28648_", "_28649_", "_28650_",
    "_28651_", "_28652_", "_28653_", "_28654_", "_28655_", "_28656_", "_28657_", "_28658_",
    "_28659_", "_28660_", "_28661_", "_28664_", "_28682_", "_28683_", "_28684_", "_28685_",
    "_28705_", "_28706_", "_28707_", "_28708_", "_28709_", "_28710_", "_28711_", "_28719_",
    "_28720_", "_28721_", "_28725_", "_28728_", "_28729_", "_28730_", "_28760_", "_28761_",
    "_28762_", "_28763_", "_28770_", "_28771_", "_28791_", "_28792_", "_28793_", "_28794_",
    "_28795_", "_28796_", "_28798_", "_28799_", "_28800_", "_28801_", "_28802_", "_28803_",
    "_28804_", "_28805_", "_28806_", "_28807_", "_28808_", "_28809_", "_28810_", "_28811_",
    "_28812_", "_28813_", "_28814_", "_28815_", "_28816_", "_28817_", "_28818_", "_28819_",
    "_28820_", "_28821_", "_28822_", "_28823_", "_28824_", "_28825_", "_28826_", "_28827_",
    "_28828_", "_28829_", "_28830_", "_28831_", "_28832_", "_28833_", "_28834_", "_28835_",
    "_28836_", "_28837_", "_28838_", "_28839_", "_28840_", "_28843_", "_28844_", "_28846_",
    "_28848_", "_28849_", "_28852_", "_28853_", "_28855_", "_28856_", "_28857_", "_28858_",
    "_28859_", "_28860_", "_28862_", "_28863_", "_28864_", "_28865_", "_28866_", "_28867_",
    "_28868_", "_28869_", "_28870_", "_28871_", "_28872_", "_28873_", "_28874_", "_28875_",
    "_28876_", "_28877_", "_28878_", "_28879_", "_28882_", "_28883_", "_28885_", "_28886_",
    "_28887_", "_28890_", "_28891_", "_28892_", "_28893_", "_28894_", "_28896_", "_28897_",
    "_28898_", "_28899_", "_28904_", "_28905_", "_28907_", "_28908_", "_28940_", "_28941_",
    "_28945_", "_28946_", "_28947_", "_28948_", "_28961_", "_28962_", "_29024_", "_29025_",
    "_29026_", "_29027_", "_29030_", "_29031_", "_29032_", "_29033_", "_29034_", "_29035_",
    "_29036_", "_29038_", "_29039_", "_29040_", "_29041_", "_29042_", "_29043_", "_29044_",
    "_29045_", "_29046_", "_29047_", "_29048_", "_29049_", "_29050_", "_29051_", "_29052_",
    "_29053_", "_29054_", "_29055_", "_29056_", "_29057_", "_29058_", "_29059_", "_29060_",
    "_29061_", "_29062_", "_29063_", "_29064_", "_29065_", "_29066_", "_29067_", "_29068_",
    "_29069_", "_29070_", "_29071_", "_29075_", "_29076_", "_29078_", "_29080_", "_29081_",
    "_29087_", "_29088_", "_29104_", "_29105_", "_29106_", "_29107_", "_29114_", "_29115_",
    "_29131_", "_29132_", "_29133_", "_29134_", "_29135_", "_29136_", "_29138_", "_29140_",
    "_29141_", "_29142_", "_29143_", "_29144_", "_29145_", "_29146_", "_29147_", "_29148_",
    "_29149_", "_29150_", "_29151_", "_29152_", "_29153_", "_29154_", "_29160_", "_29167_",
    "_29171_", "_29178_", "_29179_", "_29183_", "_29184_", "_29185_", "_29186_", "_29193_",
    "_29194_", "_29213_", "_29214_", "_29215_", "_29216_", "_29217_", "_29218_", "_29232_",
    "_29233_", "_29234_", "_29235_", "_29236_", "_29237_", "_29238_", "_29239_", "_29240_",
    "_29241_", "_29243_", "_29244_", "_29246_", "_29247_", "_29248_", "_29249_", "_29251_",
    "_29252_", "_29253_", "_29254_", "_29255_", "_29256_", "_29257_", "_29258_", "_29259_",
    "_29261_", "_29262_", "_29263_", "_29264_", "_29265_", "_29266_", "_29267_", "_29268_",
    "_29270_", "_29271_", "_29272_", "_29273_", "_29275_", "_29276_", "_29277_", "_29278_",
    "_29279_", "_29280_", "_29281_", "_29282_", "_29283_", "_29284_", "_29285_", "_29303_",
    "_29304_", "_29308_", "_29312_", "_29313_", "_29314_", "_29318_", "_29319_", "_29323_",
    "_29324_", "_29328_", "_29329_", "_29330_", "_29331_", "_29332_", "_29333_", "_29334_",
    "_29335_", "_29336_", "_29337_", "_29340_", "_29341_", "_29342_", "_29343_", "_29344_",
    "_29345_", "_29346_", "_29347_", "_29348_", "_29358_", "_29359_", "_29360_", "_29361_",
    "_29362_", "_29363_", "_29364_", "_29365_", "_29366_", "_29367_", "_29368_", "_29369_",
    "_29370_", "_29371_", "_29372_", "_29373_", "_29374_", "_29375_", "_29376_", "_29378_",
    "_29379_", "_29380_", "_29381_", "_29382_", "_29383_", "_29384_", "_29385_", "_29386_",
    "_29387_", "_29388_", "_29389_", "_29390_", "_29391_", "_29392_", "_29393_", "_29394_",
    "_29395_", "_29396_", "_29397_", "_29398_", "_29399_", "_29400_", "_29401_", "_29402_",
    "_29403_", "_29404_", "_29405_", "_29406_", "_29407_", "_29408_", "_29409_", "_29410_",
    "_29411_", "_29412_", "_29413_", "_29414_", "_29415_", "_29417_", "_29418_", "_29420_",
    "_29421_", "_29424_", "_29425_", "_29427_", "_29428_", "_29429_", "_29430_", "_29431_",
    "_29434_", "_29435_", "_29437_", "_29438_", "_29439_", "_29440_", "_29443_", "_29446_",
    "_29447_", "_29448_", "_29451_", "_29452_", "_29455_", "_29456_", "_29457_", "_29463_",
    "_29464_", "_29465_", "_29466_", "_29467_", "_29468_", "_29469_", "_29478_", "_29480_",
    "_29481_", "_29482_", "_29483_", "_29527_", "_29528_", "_29529_", "_29532_", "_29533_",
    "_29534_", "_29535_", "_29536_", "_29537_", "_29538_", "_29539_", "_29540_", "_29541_",
    "_29542_", "_29543_", "_29545_", "_29546_", "_29547_", "_29560_", "_29562_", "_29563_",
    "_29564_", "_29565_", "_29566_", "_29570_", "_29571_", "_29572_", "_29573_", "_29574_",
    "_29576_", "_29577_", "_29578_", "_29579_", "_29580_", "_29581_", "_29582_", "_29584_",
    "_29585_", "_29586_", "_29587_", "_29591_", "_29592_", "_29593_", "_29594_", "_29595_",
    "_29596_", "_29597_", "_29598_", "_29599_", "_29600_", "_29601_", "_29602_", "_29607_",
    "_29608_", "_29609_", "_29610_", "_29611_", "_29612_", "_29613_", "_29614_", "_29615_",
    "_29616_", "_29617_", "_29618_", "_29619_", "_29620_", "_29624_", "_29625_", "_29626_",
    "_29627_", "_29628_", "_29629_", "_29630_", "_29631_", "_29632_", "_29633_", "_29634_",
    "_29635_", "_29636_", "_29638_", "_29640_", "_29643_", "_29644_", "_29645_", "_29646_",
    "_29647_", "_29648_", "_29649_", "_29650_", "_29651_", "_29652_", "_29653_", "_29654_",
    "_29655_", "_29656_", "_29658_", "_29659_", "_29660_", "_29661_", "_29663_", "_29664_",
    "_29665_", "_29666_", "_29667_", "_29668_", "_29669_", "_29671_", "_29672_", "_29673_",
    "_29674_", "_29675_", "_29676_", "_29677_", "_29678_", "_29679_", "_29680_", "_29681_",
    "_29682_", "_29683_", "_29684_", "_29685_", "_29686_", "_29687_", "_29688_", "_29689_",
    "_29690_", "_29692_", "_29694_", "_29695_", "_29696_", "_29699_", "_29700_", "_29702_",
    "_29703_", "_29704_", "_29705_", "_29706_", "_29707_", "_29708_", "_29710_", "_29711_",
    "_29712_", "_29713_", "_29716_", "_29717_", "_29718_", "_29719_", "_29720_", "_29721_",
    "_29722_", "_29723_", "_29724_", "_29725_", "_29726_", "_29727_", "_29728_", "_29729_",
    "_29730_", "_29731_", "_29732_", "_29733_", "_29771_", "_29772_", "_29773_", "_29774_",
    "_29775_", "_29776_", "_29777_", "_29778_", "_29779_", "_29780_", "_29781_", "_29782_",
    "_29783_", "_29784_", "_29785_", "_29786_", "_29787_", "_29788_", "_29789_", "_29790_",
    "_29791_", "_29792_", "_29793_", "_29794_", "_29795_", "_29796_", "_29797_", "_29798_",
    "_29799_", "_29800_", "_29801_", "_29802_", "_29803_", "_29804_", "_29805_", "_29806_",
    "_29807_", "_29808_", "_29809_", "_29810_", "_29811_", "_29812_", "_29813_", "_29814_",
    "_29815_", "_29816_", "_29817_", "_29818_", "_29819_", "_29820_", "_29821_", "_29822_",
    "_29823_", "_29824_", "_29825_", "_29826_", "_29828_", "_29829_", "_29830_", "_29831_",
    "_29832_", "_29833_", "_29834_", "_29835_", "_29836_", "_29837_", "_29838_", "_29839_",
    "_29840_", "_29841_", "_29842_", "_29843_", "_29844_", "_29845_", "_29846_", "_29847_",
    "_29848_", "_29849_", "_29850_", "_29851_", "_29852_", "_29853_", "_29854_", "_29855_",
    "_29856_", "_29857_", "_29858_", "_29859_", "_29860_", "_29861_", "_29862_", "_29863_",
    "_29864_", "_29865_", "_29866_", "_29867_", "_29868_", "_29869_", "_29870_", "_29871_",
    "_29872_", "_29873_", "_29874_", "_29875_", "_29876_", "_29877_", "_29878_", "_29879_",
    "_29880_", "_29881_", "_29882_", "_29883_", "_29884_", "_29885_", "_29886_", "_29887_",
    "_29888_", "_29889_", "_29890_", "_29891_", "_29892_", "_29893_", "_29894_", "_29895_",
    "_29896_", "_29897_", "_29898_", "_29899_", "_29900_", "_29901_", "_29902_", "_29903_",
    "_29904_", "_29905_", "_29906_", "_29907_", "_29908_", "_29909_", "_29910_", "_29911_",
    "_29912_", "_29913_", "_29914_", "_29915_", "_29916_", "_29917_", "_29918_", "_29919_",
    "_29920_", "_29921_", "_29922_", "_29923_", "_29924_", "_29925_", "_29926_", "_29927_",
    "_29928_", "_29929_", "_29930_", "_29931_", "_29932_", "_29933_", "_29934_", "_29935_",
    "_29936_", "_29937_", "_29938_", "_29939_", "_29940_", "_29941_", "_29942_", "_29943_",
    "_29944_", "_29945_", "_29946_", "_29947_", "_29948_", "_29949_", "_29950_", "_29951_",
    "_29952_", "_29953_", "_29954_", "_29955_", "_29956_", "_29957_", "_29958_", "_29959_",
    "_29960_", "_29961_", "_29962_", "_29963_", "_29964_", "_29965_", "_29966_", "_29967_",
    "_29968_", "_29969_", "_29970_", "_29971_", "_29972_", "_29973_", "_29974_", "_29975_",
    "_29976_", "_29977_", "_29978_", "_29979_", "_29980_", "_29981_", "_29982_", "_29983_",
    "_29984_", "_29985_", "_29986_", "_29987_", "_29988_", "_29989_", "_29990_", "_29991_",
    "_29992_", "_29993_", "_29994_", "_29995_", "_29996_", "_29997_", "_29998_", "_29999_",
    "_30000_", "_30001_", "_30002_", "_30003_", "_30004_", "_30005_", "_30006_", "_30007_",
    "_30008_", "_30009_", "_30010_", "_30011_", "_30012_", "_30013_", "_30014_", "_30015_",
    "_30019_", "_30020_", "_30021_", "_30022_", "_30027_", "_30028_", "_30029_", "_30036_",
    "_30037_", "_30038_", "_30045_", "_30046_", "_30047_", "_30048_", "_30049_", "_30050_",
    "_30051_", "_30052_", "_30053_", "_30054_", "_30055_", "_30056_", "_30057_", "_30058_",
    "_30059_", "_30060_", "_30061_", "_30062_", "_30063_", "_30064_", "_30065_", "_30066_",
    "_30067_", "_30068_", "_30069_", "_30162_", "_30192_", "_30196_", "_30201_", "_30204_",
    "_30304_", "_30305_", "_30306_", "_30307_", "_30308_", "_30309_", "_30310_", "_30311_",
    "_30312_", "_30313_", "_30314_", "_30315_", "_30316_", "_30317_", "_30318_", "_30319_",
    "_30320_", "_30321_", "_30322_", "_30431_", "_30432_", "_30434_", "_30435_", "_30436_",
    "_30437_", "_30438_", "_30439_", "_30440_", "_30441_", "_30442_", "_30443_", "_30444_",
    "_30445_", "_30446_", "_30447_", "_30448_", "_30449_", "_30450_", "_30451_", "_30452_",
    "_30453_", "_30454_", "_30456_", "_30457_", "_30458_", "_30459_", "_30460_", "_30461_",
    "_30462_", "_30463_", "_30464_", "_30465_", "_30466_", "_30467_", "_30468_", "_30469_",
    "_30470_", "_30471_", "_30472_", "_30473_", "_30474_", "_30475_", "_30476_", "_30477_",
    "_30478_", "_30479_", "_30480_", "_30481_", "_30482_", "_30483_", "_30484_", "_30485_",
    "_30486_", "_30487_", "_30488_", "_30489_", "_30490_", "_30491_", "_30492_", "_30493_",
    "_30494_", "_30495_", "_30496_", "_30497_", "_30498_", "_30499_", "_30500_", "_30501_",
    "_30502_", "_30503_", "_30504_", "_30505_", "_30506_", "_30507_", "_30508_", "_30509_",
    "_30510_", "_30511_", "_30512_", "_30513_", "_30514_", "_30515_", "_30516_", "_30517_",
    "_30518_", "_30519_", "_30520_", "_30521_", "_30522_", "_30523_", "_30524_", "_30525_",
    "_30526_", "_30527_", "_30528_", "_30529_", "_30530_", "_30531_", "_30535_", "_30537_",
    "_30538_", "_30539_", "_30540_", "_30541_", "_30542_", "_30543_", "_30544_", "_30545_",
    "_30546_", "_30547_", "_30548_", "_30549_", "_30550_", "_30551_", "_30552_", "_30553_",
    "_30554_", "_30555_", "_30557_", "_30558_", "_30559_", "_30560_", "_30561_", "_30562_",
    "_30563_", "_30564_", "_30565_", "_30566_", "_30567_", "_30568_", "_30569_", "_30570_",
    "_30571_", "_30572_", "_30573_", "_30574_", "_30575_", "_30576_", "_30577_", "_30578_",
    "_30579_", "_30580_", "_30581_", "_30582_", "_30583_", "_30584_", "_30585_", "_30586_",
    "_30587_", "_30588_", "_30589_", "_30590_", "_30591_", "_30592_", "_30593_", "_30594_",
    "_30595_", "_30596_", "_30597_", "_30598_", "_30599_", "_30600_", "_30601_", "_30602_",
    "_30603_", "_30604_", "_30605_", "_30606_", "_30607_", "_30608_", "_30609_", "_30610_",
    "_30611_", "_30612_", "_30613_", "_30614_", "_30615_", "_30616_", "_30617_", "_30618_",
    "_30619_", "_30620_", "_30621_", "_30622_", "_30623_", "_30624_", "_30625_", "_30626_",
    "_30627_", "_30628_", "_30629_", "_30630_", "_30631_", "_30632_", "_30633_", "_30634_",
    "_30635_", "_30639_", "_30640_", "_30642_", "_30643_", "_30644_", "_30645_", "_30646_",
    "_30647_", "_30648_", "_30649_", "_30650_", "_30651_", "_30652_", "_30653_", "_30654_",
    "_30655_", "_30656_", "_30657_", "_30658_", "_30659_", "_30660_", "_30661_", "_30662_",
    "_30663_", "_30664_", "_30665_", "_30666_", "_30667_", "_30668_", "_30669_", "_30670_",
    "_30671_", "_30672_", "_30673_", "_30674_", "_30675_", "_30676_", "_30677_", "_30678_",
    "_30679_", "_30680_", "_30681_", "_30682_", "_30683_", "_30684_", "_30685_", "_30686_",
    "_30687_", "_30688_", "_30689_", "_30690_", "_30691_", "_30692_", "_30693_", "_30694_",
    "_30695_", "_30696_", "_30697_", "_30698_", "_30699_", "_30700_", "_30701_", "_30702_",
    "_30703_", "_30704_", "_30705_", "_30706_", "_30707_", "_30708_", "_30709_", "_30710_",
    "_30711_", "_30712_", "_30713_", "_30714_", "_30715_", "_30716_", "_30717_", "_30718_",
    "_30719_", "_30720_", "_30721_", "_30722_", "_30724_", "_30725_", "_30726_", "_30727_",
    "_30728_", "_30729_", "_30730_", "_30731_", "_30732_", "_30733_", "_30734_", "_30735_",
    "_30736_", "_30737_", "_30738_", "_30739_", "_30743_", "_30744_", "_30746_", "_30747_",
    "_30748_", "_30749_", "_30750_", "_30751_", "_30752_", "_30753_", "_30754_", "_30755_",
    "_30756_", "_30757_", "_30758_", "_30759_", "_30760_", "_30761_", "_30762_", "_30763_",
    "_30764_", "_30765_", "_30767_", "_30768_", "_30769_", "_30770_", "_30771_", "_30772_",
    "_30773_", "_30774_", "_30775_", "_30776_", "_30777_", "_30778_", "_30779_", "_30780_",
    "_30781_", "_30782_", "_30783_", "_30784_", "_30785_", "_30786_", "_30787_", "_30788_",
    "_30789_", "_30790_", "_30791_", "_30792_", "_30793_", "_30794_", "_30795_", "_30796_",
    "_30797_", "_30798_", "_30799_", "_30800_", "_30801_", "_30802_", "_30803_", "_30804_",
    "_30805_", "_30806_", "_30807_", "_30808_", "_30809_", "_30810_", "_30811_", "_30812_",
    "_30813_", "_30814_", "_30815_", "_30816_", "_30817_", "_30818_", "_30819_", "_30820_",
    "_30821_", "_30822_", "_30823_", "_30824_", "_30825_", "_30826_", "_30827_", "_30829_",
    "_30830_", "_30831_", "_30832_", "_30833_", "_30834_", "_30835_", "_30836_", "_30837_",
    "_30838_", "_30839_", "_30840_", "_30841_", "_30842_", "_30843_", "_30844_", "_30849_",
    "_30851_", "_30852_", "_30853_", "_30854_", "_30855_", "_30856_", "_30857_", "_30858_",
    "_30859_", "_30860_", "_30861_", "_30862_", "_30863_", "_30864_", "_30865_", "_30866_",
    "_30867_", "_30868_", "_30869_", "_30870_", "_30871_", "_30872_", "_30873_", "_30875_",
    "_30876_", "_30877_", "_30878_", "_30879_", "_30880_", "_30881_", "_30882_", "_30883_",
    "_30884_", "_30885_", "_30886_", "_30887_", "_30888_", "_30889_", "_30890_", "_30891_",
    "_30892_", "_30893_", "_30894_", "_30895_", "_30896_", "_30897_", "_30898_", "_30899_",
    "_30900_", "_30901_", "_30902_", "_30903_", "_30904_", "_30905_", "_30906_", "_30907_",
    "_30908_", "_30909_", "_30910_", "_30911_", "_30912_", "_30913_", "_30914_", "_30915_",
    "_30916_", "_30917_", "_30918_", "_30919_", "_30920_", "_30921_", "_30922_", "_30923_",
    "_30924_", "_30925_", "_30926_", "_30927_", "_30928_", "_30929_", "_30930_", "_30931_",
    "_30932_", "_30933_", "_30934_", "_30935_", "_30936_", "_30937_", "_30938_", "_30939_",
    "_30940_", "_30941_", "_30942_", "_30943_", "_30944_", "_30945_", "_30946_", "_30947_",
    "_30948_", "_30949_", "_30950_", "_30951_", "_30952_", "_30953_", "_30956_", "_30957_",
    "_30959_", "_30960_", "_30961_", "_30962_", "_30963_", "_30964_", "_30965_", "_30966_",
    "_30967_", "_30968_", "_30969_", "_30970_", "_30971_", "_30972_", "_30973_", "_30974_",
    "_30975_", "_30976_", "_30977_", "_30978_", "_30979_", "_30980_", "_30981_", "_30982_",
    "_30983_", "_30984_", "_30985_", "_30986_", "_30987_", "_30988_", "_30989_", "_30990_",
    "_30991_", "_30992_", "_30993_", "_30994_", "_30995_", "_30996_", "_30997_", "_30998_",
    "_30999_", "_31000_", "_31001_", "_31002_", "_31003_", "_31004_", "_31005_", "_31006_",
    "_31007_", "_31009_", "_31010_", "_31011_", "_31012_", "_31013_", "_31014_", "_31015_",
    "_31016_", "_31017_", "_31018_", "_31019_", "_31020_", "_31021_", "_31022_", "_31023_",
    "_31024_", "_31025_", "_31026_", "_31027_", "_31028_", "_31029_", "_31030_", "_31031_",
    "_31032_", "_31033_", "_31034_", "_31035_", "_31036_", "_31037_", "_31038_", "_31039_",
    "_31040_", "_31041_", "_31042_", "_31043_", "_31044_", "_31045_", "_31046_", "_31047_",
    "_31048_", "_31049_", "_31050_", "_31051_", "_31052_", "_31053_", "_31054_", "_31055_",
    "_31056_", "_31057_", "_31058_", "_31059_", "_31060_", "_31061_", "_31062_", "_31065_",
    "_31066_", "_31068_", "_31069_", "_31070_", "_31071_", "_31072_", "_31073_", "_31074_",
    "_31075_", "_31076_", "_31077_", "_31078_", "_31079_", "_31080_", "_31081_", "_31082_",
    "_31083_", "_31084_", "_31085_", "_31086_", "_31087_", "_31088_", "_31090_", "_31091_",
    "_31092_", "_31093_", "_31094_", "_31095_", "_31096_", "_31097_", "_31098_", "_31099_",
    "_31100_", "_31101_", "_31102_", "_31103_", "_31104_", "_31105_", "_31106_", "_31107_",
    "_31108_", "_31109_", "_31110_", "_31111_", "_31112_", "_31113_", "_31114_", "_31116_",
    "_31117_", "_31118_", "_31119_", "_31120_", "_31121_", "_31122_", "_31123_", "_31125_",
    "_31126_", "_31127_", "_31128_", "_31129_", "_31130_", "_31131_", "_31132_", "_31133_",
    "_31134_", "_31135_", "_31136_", "_31137_", "_31138_", "_31139_", "_31140_", "_31141_",
    "_31142_", "_31143_", "_31144_", "_31145_", "_31146_", "_31147_", "_31148_", "_31149_",
    "_31150_", "_31151_", "_31152_", "_31153_", "_31154_", "_31155_", "_31156_", "_31157_",
    "_31158_", "_31159_", "_31160_", "_31161_", "_31162_", "_31163_", "_31164_", "_31165_",
    "_31166_", "_31167_", "_31168_", "_31169_", "_31170_", "_31172_", "_31174_", "_31175_",
    "_31176_", "_31179_", "_31180_", "_31181_", "_31183_", "_31184_", "_31185_", "_31188_",
    "_31189_", "_31190_", "_31192_", "_31193_", "_31194_", "_31195_", "_31196_", "_31197_",
    "_31198_", "_31200_", "_31201_", "_31203_", "_31206_", "_31207_", "_31208_", "_31209_",
    "_31210_", "_31211_", "_31212_", "_31213_", "_31214_", "_31215_", "_31217_", "_31218_",
    "_31219_", "_31222_", "_31223_", "_31224_", "_31226_", "_31227_", "_31228_", "_31229_",
    "_31230_", "_31231_", "_31233_", "_31234_", "_31235_", "_31237_", "_31238_", "_31239_",
    "_31240_", "_31241_", "_31242_", "_31243_", "_31244_", "_31245_", "_31246_", "_31247_",
    "_31248_", "_31249_", "_31250_", "_31251_", "_31252_", "_31253_", "_31254_", "_31255_",
    "_31256_", "_31257_", "_31258_", "_31259_", "_31260_", "_31261_", "_31263_", "_31264_",
    "_31265_", "_31266_", "_31267_", "_31268_", "_31269_", "_31270_", "_31271_", "_31272_",
    "_31273_", "_31274_", "_31276_", "_31277_", "_31278_", "_31279_", "_31280_", "_31281_",
    "_31283_", "_31284_", "_31285_", "_31287_", "_31288_", "_31289_", "_31291_", "_31292_",
    "_31293_", "_31294_", "_31295_", "_31296_", "_31297_", "_31298_", "_31299_", "_31300_",
    "_31301_", "_31302_", "_31303_", "_31304_", "_31305_", "_31306_", "_31307_", "_31308_",
    "_31309_", "_31310_", "_31311_", "_31312_", "_31313_", "_31314_", "_31315_", "_31316_",
    "_31317_", "_31318_", "_31319_", "_31320_", "_31321_", "_31322_", "_31323_", "_31324_",
    "_31325_", "_31326_", "_31327_", "_31328_", "_31329_", "_31330_", "_31331_", "_31332_",
    "_31333_", "_31334_", "_31335_", "_31336_", "_31337_", "_31338_", "_31339_", "_31340_",
    "_31341_", "_31342_", "_31343_", "_31344_", "_31345_", "_31346_", "_31347_", "_31348_",
    "_31349_", "_31350_", "_31351_", "_31352_", "_31353_", "hold4657", "hold4658", "hold4675",
    "hold4678", "hold4708", "hold4789", "hold4802", "hold4803", "hold4816", "hold4817", "hold4818",
    "hold4849", "hold4850", "hold4852", "hold4867", "hold4870", "hold4873", "hold5392", "hold5393",
    "hold5394", "hold5419", "hold5420", "hold5421", "hold5447", "hold6104", "hold6105", "hold6106",
    "hold6579", "hold6758", "hold6761", "hold6769", "hold6795", "hold6802", "hold6858", "hold6956",
    "hold6960", "hold7153", "hold7160", "hold7167", "hold7171", "hold7172", "hold7182", "hold7192",
    "hold7193", "hold7194", "hold7197", "hold7202", "hold7204", "hold7205", "hold7206", "hold7207",
    "hold7208", "hold7209", "hold7210", "hold7211", "hold7212", "hold7213", "hold7214", "hold7215",
    "hold7216", "hold7217", "hold7223", "hold7265", "hold7495", "hold7535", "load_slew6291", "load_slew6292",
    "max_length3778", "max_length3806", "max_length3808", "max_length3832", "max_length3835", "max_length3876", "rebuffer1053", "rebuffer1078",
    "rebuffer1081", "rebuffer1086", "rebuffer1100", "rebuffer1101", "rebuffer1733", "rebuffer1735", "rebuffer1736", "rebuffer1745",
    "rebuffer1763", "rebuffer1781", "rebuffer1791", "rebuffer1844", "rebuffer1848", "rebuffer1850", "rebuffer2014", "rebuffer2015",
    "rebuffer2083", "rebuffer2084", "rebuffer2087", "rebuffer2091", "rebuffer2093", "rebuffer2187", "rebuffer2492", "rebuffer2493",
    "rebuffer2527", "rebuffer2609", "rebuffer2610", "rebuffer2613", "rebuffer2622", "rebuffer2760", "rebuffer2779", "rebuffer2794",
    "rebuffer4221", "rebuffer4419", "rebuffer4420", "rebuffer4434", "rebuffer4442", "rebuffer4466", "rebuffer4467", "rebuffer4497"
]

# The ECO's own targets, derived from the cone report in the ECO stage's run record: the cone
# brings 5,293 cells and removes 3,216, repair adds up to 14.4% of the cone as the frozen flow's
# repair did, and the router moves frozen neighbours of the rerouted nets.
[[goal]]
figure = "cells_added"
max = 6700

[[goal]]
figure = "cells_removed"
max = 3400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15800

[[mode]]
name = "func"
sdc = ["sdc/rtmr_top.func.sdc"]

[[mode]]
name = "scan"
sdc = ["sdc/rtmr_top.scan.sdc"]

# deskew store, one per lane, with the project's model beside the kit's views
[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]

# the lane partition, hardened once and placed eight times
[[macro]]
name = "rtmr_lane"
lef = "build/flow/rtmr_lane/rtmr_lane.lef"
gds = "build/flow/rtmr_lane/final.gds"
lib = { slow = "build/flow/rtmr_lane/rtmr_lane_slow.lib", typical = "build/flow/rtmr_lane/rtmr_lane_typical.lib", fast = "build/flow/rtmr_lane/rtmr_lane_fast.lib" }

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core_config_send.request", "u_core_config_take.acknowledge", "u_status_send.request", "u_status_take.acknowledge", "u_tx_config_send.request", "u_tx_config_take.acknowledge"]
reason = "requests and acknowledges of the four-phase handshakes between the ring and the core and transmit sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_map.transmit_idle"]
reason = "each link's idle level for the transmit gates, one bit per link and acted on alone"

[[crossing]]
scheme = "synchroniser"
from = ["core_stop_toggle", "u_skp_group.empty_stop_toggle"]
reason = "stop toggles between the core and transmit sides of each link, one bit per transmit lane, each acted on alone through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_config_send.hold_marks", "u_tx_config_send.hold_marks"]
to = ["u_core_config_take.changed", "u_core_config_take.data", "u_tx_config_take.changed", "u_tx_config_take.data"]
reason = "marks of the fields that a ring write changed, held with the words and taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_config_send.hold", "u_status_send.hold", "u_tx_config_send.hold"]
reason = "words held by the sending side of a handshake and taken only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "the west reset pins are asynchronous and reach only their reset synchronizers next to the pins"

[[crossing]]
scheme = "other"
from = ["rx_rst_n_*"]
to = ["u_lane*.rx_rst_n"]
modes = ["func"]
reason = "each receive reset runs straight to its lane, whose own reset synchronizer takes it and is checked at the lane's level"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "the lanes' chain inputs move only in shift, and inside each lane scan_en holds them off in functional mode"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after the floorplan and global placement"

[power]
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, put in by the flow's chain stitching"
