# ----------------------------------------------------------------------
# lantana_eq_eco.frozen.toml
# Frozen start of the grant path ECO, written by flow/eco/apply.py
# ----------------------------------------------------------------------

# Generated: the ECO's patch stage writes this table from its own query
# of the start cells that the patch leaves without a load, and stops
# when the committed copy differs.

[frozen]
start  = "build/lantana_eq/final.odb"
keep   = ["placement", "pins", "pin_order", "outline"]
reason = "the 2903 start cells listed drive only logic that the patch replaced and are removed with it"
except = [
  "_26937_",
  "_26938_",
  "_26939_",
  "_26940_",
  "_26941_",
  "_26942_",
  "_26943_",
  "_26944_",
  "_26945_",
  "_26946_",
  "_26947_",
  "_26948_",
  "_26949_",
  "_26950_",
  "_26951_",
  "_26952_",
  "_26953_",
  "_26954_",
  "_26955_",
  "_26956_",
  "_26957_",
  "_26958_",
  "_26959_",
  "_26960_",
  "_26961_",
  "_26962_",
  "_26963_",
  "_26964_",
  "_26965_",
  "_33794_",
  "_33795_",
  "_33796_",
  "_33797_",
  "_33798_",
  "_33800_",
  "_33802_",
  "_33803_",
  "_33804_",
  "_33805_",
  "_33806_",
  "_33807_",
  "_33808_",
  "_33809_",
  "_33812_",
  "_33813_",
  "_33814_",
  "_33815_",
  "_33816_",
  "_33817_",
  "_33818_",
  "_33819_",
  "_33820_",
  "_33821_",
  "_33823_",
  "_33824_",
  "_33826_",
  "_33827_",
  "_33828_",
  "_33829_",
  "_33831_",
  "_33832_",
  "_33833_",
  "_33834_",
  "_33836_",
  "_33837_",
  "_33838_",
  "_33839_",
  "_33840_",
  "_33841_",
  "_33843_",
  "_33844_",
  "_33846_",
  "_33849_",
  "_33850_",
  "_33851_",
  "_33853_",
  "_33854_",
  "_33855_",
  "_33857_",
  "_33858_",
  "_33860_",
  "_33861_",
  "_33862_",
  "_33863_",
  "_33864_",
  "_33865_",
  "_33866_",
  "_33867_",
  "_33868_",
  "_33869_",
  "_33870_",
  "_33871_",
  "_33872_",
  "_33873_",
  "_33874_",
  "_33877_",
  "_33878_",
  "_33879_",
  "_33880_",
  "_33881_",
  "_33882_",
  "_33883_",
  "_33884_",
  "_33885_",
  "_33886_",
  "_33887_",
  "_33888_",
  "_33889_",
  "_33890_",
  "_33891_",
  "_33892_",
  "_33893_",
  "_33894_",
  "_33895_",
  "_33897_",
  "_33899_",
  "_33900_",
  "_33903_",
  "_33904_",
  "_33905_",
  "_33906_",
  "_33907_",
  "_33908_",
  "_33909_",
  "_33910_",
  "_33911_",
  "_33912_",
  "_33913_",
  "_33914_",
  "_33915_",
  "_33916_",
  "_33917_",
  "_33919_",
  "_33920_",
  "_33921_",
  "_33922_",
  "_33923_",
  "_33924_",
  "_34330_",
  "_34331_",
  "_34332_",
  "_34334_",
  "_34335_",
  "_34336_",
  "_34337_",
  "_34338_",
  "_34339_",
  "_34340_",
  "_34341_",
  "_34342_",
  "_34343_",
  "_34344_",
  "_34346_",
  "_34347_",
  "_34348_",
  "_34349_",
  "_34350_",
  "_34351_",
  "_34352_",
  "_34353_",
  "_34355_",
  "_34356_",
  "_34357_",
  "_34358_",
  "_34359_",
  "_34360_",
  "_34361_",
  "_34362_",
  "_34363_",
  "_34364_",
  "_34365_",
  "_34366_",
  "_34367_",
  "_34368_",
  "_34369_",
  "_34370_",
  "_34371_",
  "_34372_",
  "_34373_",
  "_34374_",
  "_34375_",
  "_34376_",
  "_34377_",
  "_34378_",
  "_34379_",
  "_34380_",
  "_34381_",
  "_34382_",
  "_34383_",
  "_34384_",
  "_34385_",
  "_34386_",
  "_34387_",
  "_34388_",
  "_34389_",
  "_34399_",
  "_34400_",
  "_34402_",
  "_34403_",
  "_34404_",
  "_34405_",
  "_34406_",
  "_34407_",
  "_34408_",
  "_34409_",
  "_34411_",
  "_34412_",
  "_34414_",
  "_34415_",
  "_34416_",
  "_34417_",
  "_34418_",
  "_34419_",
  "_34420_",
  "_34421_",
  "_34422_",
  "_34423_",
  "_34424_",
  "_34425_",
  "_34426_",
  "_34427_",
  "_34428_",
  "_34429_",
  "_34430_",
  "_34431_",
  "_34432_",
  "_34433_",
  "_34434_",
  "_34435_",
  "_34436_",
  "_34437_",
  "_34438_",
  "_34439_",
  "_34440_",
  "_34441_",
  "_34447_",
  "_34451_",
  "_34454_",
  "_34455_",
  "_34456_",
  "_34457_",
  "_34459_",
  "_34460_",
  "_34461_",
  "_34462_",
  "_34463_",
  "_34464_",
  "_34465_",
  "_34466_",
  "_34467_",
  "_34468_",
  "_34469_",
  "_34470_",
  "_34471_",
  "_34472_",
  "_34473_",
  "_34474_",
  "_34475_",
  "_34476_",
  "_34477_",
  "_34478_",
  "_34479_",
  "_34480_",
  "_34481_",
  "_34482_",
  "_34483_",
  "_34484_",
  "_34485_",
  "_34486_",
  "_34487_",
  "_34488_",
  "_34489_",
  "_34490_",
  "_34859_",
  "_34861_",
  "_34862_",
  "_34866_",
  "_34867_",
  "_34868_",
  "_34869_",
  "_34870_",
  "_34871_",
  "_34872_",
  "_34873_",
  "_34874_",
  "_34875_",
  "_34876_",
  "_34877_",
  "_34878_",
  "_34879_",
  "_34880_",
  "_34881_",
  "_34882_",
  "_34883_",
  "_34884_",
  "_34885_",
  "_34886_",
  "_34887_",
  "_34888_",
  "_34889_",
  "_34890_",
  "_34891_",
  "_34892_",
  "_34893_",
  "_34894_",
  "_34895_",
  "_34896_",
  "_34897_",
  "_34898_",
  "_34899_",
  "_34905_",
  "_34907_",
  "_34908_",
  "_34909_",
  "_34910_",
  "_34911_",
  "_34912_",
  "_34914_",
  "_34916_",
  "_34917_",
  "_34918_",
  "_34919_",
  "_34920_",
  "_34921_",
  "_34922_",
  "_34923_",
  "_34924_",
  "_34925_",
  "_34926_",
  "_34927_",
  "_34928_",
  "_34929_",
  "_34930_",
  "_34931_",
  "_34932_",
  "_34933_",
  "_34934_",
  "_34935_",
  "_34936_",
  "_34937_",
  "_34938_",
  "_34939_",
  "_34940_",
  "_34941_",
  "_34942_",
  "_34943_",
  "_34944_",
  "_34945_",
  "_36345_",
  "_36346_",
  "_36347_",
  "_36348_",
  "_36350_",
  "_36351_",
  "_36352_",
  "_36353_",
  "_36354_",
  "_36355_",
  "_36356_",
  "_36358_",
  "_36359_",
  "_36362_",
  "_36363_",
  "_36364_",
  "_36365_",
  "_36366_",
  "_36367_",
  "_36368_",
  "_36369_",
  "_36371_",
  "_36374_",
  "_36375_",
  "_36377_",
  "_36378_",
  "_36379_",
  "_36380_",
  "_36381_",
  "_36382_",
  "_36383_",
  "_36384_",
  "_36386_",
  "_36387_",
  "_36389_",
  "_36391_",
  "_36392_",
  "_36394_",
  "_36395_",
  "_36396_",
  "_36397_",
  "_36398_",
  "_36399_",
  "_36400_",
  "_36401_",
  "_36402_",
  "_36403_",
  "_36406_",
  "_36407_",
  "_36408_",
  "_36409_",
  "_36410_",
  "_36411_",
  "_36412_",
  "_36414_",
  "_36415_",
  "_36416_",
  "_36417_",
  "_36418_",
  "_36419_",
  "_36420_",
  "_36421_",
  "_36422_",
  "_36423_",
  "_36425_",
  "_36426_",
  "_36429_",
  "_36430_",
  "_36431_",
  "_36432_",
  "_36433_",
  "_36434_",
  "_36435_",
  "_36436_",
  "_36437_",
  "_36440_",
  "_36441_",
  "_36444_",
  "_36445_",
  "_36446_",
  "_36447_",
  "_36448_",
  "_36449_",
  "_36450_",
  "_36451_",
  "_36452_",
  "_36453_",
  "_36456_",
  "_36457_",
  "_36458_",
  "_36459_",
  "_36460_",
  "_36461_",
  "_36462_",
  "_36463_",
  "_36464_",
  "_36465_",
  "_36468_",
  "_36469_",
  "_36470_",
  "_36471_",
  "_36472_",
  "_36473_",
  "_36474_",
  "_36475_",
  "_36476_",
  "_36477_",
  "_36478_",
  "_36479_",
  "_36480_",
  "_36481_",
  "_36482_",
  "_36483_",
  "_36484_",
  "_36485_",
  "_36486_",
  "_36487_",
  "_36488_",
  "_36489_",
  "_36490_",
  "_36491_",
  "_36492_",
  "_36493_",
  "_36494_",
  "_36495_",
  "_36496_",
  "_36497_",
  "_36498_",
  "_36499_",
  "_36500_",
  "_36501_",
  "_36502_",
  "_36503_",
  "_36504_",
  "_36506_",
  "_36507_",
  "_36508_",
  "_36509_",
  "_36510_",
  "_36511_",
  "_36513_",
  "_36514_",
  "_36515_",
  "_36518_",
  "_36519_",
  "_36520_",
  "_36521_",
  "_36522_",
  "_36523_",
  "_36524_",
  "_36525_",
  "_36526_",
  "_36527_",
  "_36529_",
  "_36530_",
  "_36533_",
  "_36534_",
  "_36535_",
  "_36536_",
  "_36537_",
  "_36538_",
  "_36539_",
  "_36540_",
  "_36542_",
  "_36544_",
  "_36545_",
  "_36547_",
  "_36548_",
  "_36549_",
  "_36550_",
  "_36551_",
  "_36552_",
  "_36553_",
  "_36554_",
  "_36555_",
  "_36558_",
  "_36559_",
  "_36560_",
  "_36561_",
  "_36562_",
  "_36563_",
  "_36564_",
  "_36565_",
  "_36566_",
  "_36567_",
  "_36568_",
  "_36569_",
  "_36570_",
  "_36572_",
  "_36574_",
  "_36575_",
  "_36576_",
  "_36578_",
  "_36579_",
  "_36580_",
  "_36581_",
  "_36582_",
  "_36583_",
  "_36584_",
  "_36585_",
  "_36587_",
  "_36588_",
  "_36590_",
  "_36591_",
  "_36593_",
  "_36594_",
  "_36595_",
  "_36596_",
  "_36598_",
  "_36599_",
  "_36600_",
  "_36601_",
  "_36604_",
  "_36605_",
  "_36607_",
  "_36609_",
  "_36610_",
  "_36611_",
  "_36612_",
  "_36613_",
  "_36614_",
  "_36615_",
  "_36616_",
  "_36617_",
  "_36620_",
  "_36621_",
  "_36622_",
  "_36623_",
  "_36624_",
  "_36625_",
  "_36626_",
  "_36627_",
  "_36628_",
  "_36630_",
  "_36631_",
  "_36632_",
  "_36633_",
  "_36634_",
  "_36635_",
  "_36636_",
  "_36638_",
  "_36639_",
  "_36642_",
  "_36643_",
  "_36644_",
  "_36645_",
  "_36646_",
  "_36647_",
  "_36648_",
  "_36649_",
  "_36652_",
  "_36653_",
  "_36656_",
  "_36657_",
  "_36658_",
  "_36659_",
  "_36660_",
  "_36661_",
  "_36662_",
  "_36663_",
  "_36664_",
  "_36666_",
  "_36668_",
  "_36669_",
  "_36671_",
  "_36672_",
  "_36673_",
  "_36674_",
  "_36675_",
  "_36676_",
  "_36677_",
  "_36678_",
  "_36679_",
  "_36682_",
  "_36683_",
  "_36684_",
  "_36685_",
  "_36686_",
  "_36687_",
  "_36688_",
  "_36689_",
  "_36691_",
  "_36692_",
  "_36693_",
  "_36694_",
  "_36695_",
  "_36696_",
  "_36697_",
  "_36698_",
  "_36699_",
  "_36702_",
  "_36703_",
  "_36704_",
  "_36705_",
  "_36706_",
  "_36707_",
  "_36708_",
  "_36710_",
  "_36712_",
  "_36713_",
  "_36715_",
  "_36716_",
  "_36717_",
  "_36718_",
  "_36719_",
  "_36720_",
  "_36721_",
  "_36722_",
  "_36723_",
  "_36724_",
  "_36725_",
  "_36728_",
  "_36729_",
  "_36730_",
  "_36731_",
  "_36732_",
  "_36733_",
  "_36734_",
  "_36735_",
  "_36736_",
  "_36737_",
  "_36740_",
  "_36741_",
  "_36742_",
  "_36743_",
  "_36744_",
  "_36745_",
  "_36747_",
  "_36748_",
  "_36749_",
  "_36750_",
  "_36751_",
  "_36753_",
  "_36754_",
  "_36755_",
  "_36758_",
  "_36759_",
  "_36761_",
  "_36763_",
  "_36765_",
  "_36766_",
  "_36767_",
  "_36768_",
  "_36769_",
  "_36770_",
  "_36771_",
  "_36772_",
  "_36774_",
  "_36775_",
  "_36776_",
  "_36779_",
  "_36780_",
  "_36781_",
  "_36782_",
  "_36783_",
  "_36784_",
  "_36785_",
  "_36786_",
  "_36788_",
  "_36790_",
  "_36791_",
  "_36793_",
  "_36794_",
  "_36795_",
  "_36796_",
  "_36797_",
  "_36798_",
  "_36799_",
  "_36800_",
  "_36801_",
  "_36804_",
  "_36805_",
  "_36806_",
  "_36807_",
  "_37168_",
  "_37169_",
  "_37171_",
  "_37172_",
  "_37173_",
  "_37174_",
  "_37175_",
  "_37176_",
  "_37177_",
  "_37178_",
  "_37179_",
  "_37180_",
  "_37181_",
  "_37182_",
  "_37183_",
  "_37184_",
  "_37185_",
  "_37186_",
  "_37187_",
  "_37188_",
  "_37189_",
  "_37190_",
  "_37191_",
  "_37192_",
  "_37193_",
  "_37194_",
  "_37195_",
  "_37196_",
  "_37197_",
  "_37198_",
  "_37199_",
  "_37200_",
  "_37201_",
  "_37203_",
  "_37204_",
  "_37205_",
  "_37206_",
  "_37207_",
  "_37208_",
  "_37209_",
  "_37210_",
  "_37211_",
  "_37212_",
  "_37213_",
  "_37214_",
  "_37215_",
  "_37216_",
  "_37217_",
  "_37218_",
  "_37219_",
  "_37220_",
  "_37221_",
  "_37222_",
  "_37223_",
  "_37224_",
  "_37226_",
  "_37227_",
  "_37228_",
  "_37231_",
  "_37232_",
  "_37233_",
  "_37234_",
  "_37236_",
  "_37237_",
  "_37238_",
  "_37239_",
  "_37241_",
  "_37242_",
  "_37243_",
  "_37244_",
  "_37246_",
  "_37247_",
  "_37248_",
  "_37250_",
  "_37251_",
  "_37252_",
  "_37253_",
  "_37254_",
  "_37255_",
  "_37256_",
  "_37257_",
  "_37258_",
  "_37259_",
  "_37260_",
  "_37261_",
  "_37262_",
  "_37263_",
  "_37264_",
  "_37265_",
  "_37266_",
  "_37267_",
  "_37268_",
  "_37269_",
  "_37270_",
  "_37271_",
  "_37272_",
  "_37273_",
  "_37274_",
  "_37275_",
  "_37276_",
  "_37277_",
  "_37278_",
  "_37279_",
  "_37280_",
  "_37281_",
  "_37282_",
  "_37283_",
  "_37284_",
  "_37285_",
  "_37286_",
  "_37287_",
  "_37288_",
  "_37289_",
  "_37290_",
  "_37291_",
  "_37292_",
  "_37293_",
  "_37294_",
  "_37295_",
  "_37296_",
  "_37297_",
  "_37298_",
  "_37299_",
  "_37300_",
  "_37301_",
  "_37302_",
  "_37303_",
  "_37304_",
  "_37305_",
  "_37306_",
  "_37307_",
  "_37308_",
  "_37309_",
  "_37310_",
  "_37311_",
  "_37312_",
  "_37313_",
  "_37314_",
  "_37315_",
  "_37316_",
  "_37317_",
  "_37318_",
  "_37319_",
  "_37320_",
  "_37321_",
  "_37322_",
  "_37324_",
  "_37325_",
  "_37326_",
  "_37327_",
  "_37328_",
  "_37329_",
  "_37330_",
  "_37332_",
  "_37333_",
  "_37334_",
  "_37335_",
  "_37336_",
  "_37337_",
  "_37338_",
  "_37339_",
  "_37340_",
  "_37341_",
  "_37342_",
  "_37343_",
  "_37344_",
  "_37345_",
  "_37346_",
  "_37347_",
  "_37348_",
  "_37349_",
  "_37350_",
  "_37351_",
  "_37352_",
  "_37353_",
  "_37354_",
  "_37355_",
  "_37356_",
  "_37357_",
  "_37358_",
  "_37359_",
  "_37360_",
  "_37361_",
  "_37362_",
  "_37363_",
  "_37364_",
  "_37365_",
  "_37366_",
  "_37367_",
  "_37368_",
  "_37369_",
  "_37370_",
  "_37372_",
  "_37373_",
  "_37374_",
  "_37375_",
  "_37376_",
  "_37377_",
  "_37378_",
  "_37379_",
  "_37380_",
  "_37381_",
  "_37382_",
  "_37383_",
  "_37384_",
  "_37385_",
  "_37386_",
  "_37387_",
  "_37388_",
  "_37389_",
  "_37390_",
  "_37391_",
  "_37392_",
  "_37393_",
  "_37394_",
  "_37395_",
  "_37396_",
  "_37397_",
  "_37398_",
  "_37399_",
  "_37400_",
  "_37401_",
  "_37402_",
  "_37403_",
  "_37404_",
  "_37405_",
  "_37406_",
  "_37407_",
  "_37408_",
  "_37409_",
  "_37410_",
  "_37411_",
  "_37412_",
  "_37413_",
  "_37414_",
  "_37415_",
  "_37416_",
  "_37417_",
  "_37418_",
  "_37419_",
  "_37420_",
  "_37421_",
  "_37422_",
  "_37423_",
  "_37424_",
  "_37425_",
  "_37426_",
  "_37427_",
  "_37428_",
  "_37429_",
  "_37430_",
  "_37431_",
  "_37432_",
  "_37433_",
  "_37434_",
  "_37435_",
  "_37436_",
  "_37437_",
  "_37438_",
  "_37439_",
  "_37440_",
  "_37441_",
  "_37442_",
  "_37443_",
  "_37444_",
  "_37445_",
  "_37446_",
  "_37447_",
  "_37448_",
  "_37449_",
  "_37450_",
  "_37451_",
  "_37452_",
  "_37453_",
  "_37454_",
  "_37455_",
  "_37456_",
  "_37457_",
  "_37458_",
  "_37459_",
  "_37460_",
  "_37461_",
  "_37462_",
  "_37463_",
  "_37464_",
  "_37465_",
  "_37466_",
  "_37467_",
  "_37468_",
  "_37469_",
  "_37470_",
  "_37471_",
  "_37472_",
  "_37473_",
  "_37474_",
  "_37475_",
  "_37476_",
  "_37477_",
  "_37478_",
  "_37479_",
  "_37480_",
  "_37481_",
  "_37482_",
  "_37483_",
  "_37484_",
  "_37485_",
  "_37486_",
  "_37487_",
  "_37488_",
  "_37489_",
  "_37490_",
  "_37491_",
  "_37492_",
  "_37493_",
  "_37494_",
  "_37495_",
  "_37496_",
  "_37497_",
  "_37498_",
  "_37499_",
  "_37500_",
  "_37501_",
  "_37502_",
  "_37503_",
  "_37504_",
  "_37505_",
  "_37506_",
  "_37507_",
  "_37508_",
  "_37509_",
  "_37510_",
  "_37511_",
  "_37512_",
  "_37513_",
  "_37514_",
  "_37515_",
  "_37516_",
  "_37517_",
  "_37518_",
  "_37519_",
  "_37520_",
  "_37521_",
  "_37522_",
  "_37523_",
  "_37524_",
  "_37525_",
  "_37526_",
  "_37527_",
  "_37528_",
  "_37529_",
  "_37530_",
  "_37531_",
  "_37532_",
  "_37533_",
  "_37534_",
  "_37535_",
  "_37536_",
  "_37537_",
  "_37538_",
  "_37539_",
  "_37540_",
  "_37541_",
  "_37542_",
  "_37543_",
  "_37544_",
  "_37545_",
  "_37546_",
  "_37547_",
  "_37548_",
  "_37549_",
  "_37550_",
  "_37551_",
  "_37552_",
  "_37553_",
  "_37554_",
  "_37555_",
  "_37556_",
  "_37557_",
  "_37558_",
  "_37559_",
  "_37560_",
  "_37561_",
  "_37562_",
  "_37563_",
  "_37564_",
  "_37565_",
  "_37566_",
  "_37567_",
  "_37568_",
  "_37569_",
  "_37570_",
  "_37571_",
  "_37572_",
  "_37574_",
  "_37575_",
  "_37576_",
  "_37577_",
  "_37578_",
  "_37579_",
  "_37580_",
  "_37581_",
  "_37582_",
  "_37583_",
  "_37584_",
  "_37585_",
  "_37586_",
  "_37587_",
  "_37588_",
  "_37589_",
  "_37590_",
  "_37591_",
  "_37592_",
  "_37593_",
  "_37594_",
  "_37595_",
  "_37596_",
  "_37597_",
  "_37598_",
  "_37599_",
  "_37600_",
  "_37601_",
  "_37602_",
  "_37603_",
  "_37605_",
  "_37606_",
  "_37607_",
  "_37608_",
  "_37609_",
  "_37610_",
  "_37611_",
  "_37612_",
  "_37613_",
  "_37614_",
  "_37615_",
  "_37616_",
  "_37617_",
  "_37618_",
  "_37619_",
  "_37620_",
  "_37621_",
  "_37622_",
  "_37623_",
  "_37625_",
  "_37626_",
  "_37627_",
  "_37628_",
  "_37629_",
  "_37630_",
  "_37631_",
  "_37632_",
  "_37633_",
  "_37634_",
  "_37635_",
  "_37636_",
  "_37637_",
  "_37638_",
  "_37639_",
  "_37640_",
  "_37641_",
  "_37642_",
  "_37643_",
  "_37644_",
  "_37645_",
  "_37646_",
  "_37647_",
  "_37648_",
  "_37649_",
  "_37650_",
  "_37651_",
  "_37652_",
  "_37653_",
  "_37654_",
  "_37655_",
  "_37656_",
  "_37657_",
  "_37658_",
  "_37659_",
  "_37660_",
  "_37661_",
  "_37662_",
  "_37663_",
  "_37664_",
  "_37665_",
  "_37666_",
  "_37667_",
  "_37668_",
  "_37669_",
  "_37670_",
  "_37671_",
  "_37672_",
  "_37673_",
  "_37674_",
  "_37675_",
  "_37676_",
  "_37677_",
  "_37678_",
  "_37679_",
  "_37680_",
  "_37681_",
  "_37682_",
  "_37683_",
  "_37684_",
  "_37685_",
  "_37686_",
  "_37687_",
  "_37688_",
  "_37689_",
  "_37690_",
  "_37691_",
  "_37692_",
  "_37693_",
  "_37694_",
  "_37695_",
  "_37696_",
  "_37697_",
  "_37698_",
  "_37699_",
  "_37700_",
  "_37702_",
  "_37703_",
  "_37704_",
  "_37705_",
  "_37706_",
  "_37707_",
  "_37709_",
  "_37710_",
  "_37711_",
  "_37712_",
  "_37713_",
  "_37714_",
  "_37715_",
  "_37717_",
  "_37718_",
  "_37719_",
  "_37720_",
  "_37721_",
  "_37722_",
  "_37723_",
  "_37724_",
  "_37725_",
  "_37726_",
  "_37727_",
  "_37728_",
  "_37729_",
  "_37730_",
  "_37736_",
  "_37737_",
  "_37738_",
  "_37739_",
  "_37740_",
  "_37741_",
  "_37742_",
  "_37743_",
  "_37744_",
  "_37745_",
  "_37746_",
  "_37747_",
  "_37748_",
  "_37749_",
  "_37750_",
  "_37751_",
  "_37752_",
  "_37753_",
  "_37754_",
  "_37755_",
  "_37756_",
  "_37757_",
  "_37758_",
  "_37759_",
  "_37760_",
  "_37761_",
  "_37762_",
  "_37763_",
  "_37764_",
  "_37765_",
  "_37766_",
  "_37767_",
  "_37768_",
  "_37769_",
  "_37770_",
  "_37771_",
  "_37772_",
  "_37773_",
  "_37774_",
  "_37775_",
  "_37776_",
  "_37777_",
  "_37778_",
  "_37779_",
  "_37780_",
  "_37781_",
  "_37782_",
  "_37783_",
  "_37784_",
  "_37785_",
  "_37786_",
  "_37787_",
  "_37788_",
  "_37789_",
  "_37790_",
  "_37792_",
  "_37793_",
  "_37794_",
  "_37796_",
  "_37797_",
  "_37798_",
  "_37799_",
  "_37800_",
  "_37801_",
  "_37802_",
  "_37803_",
  "_37804_",
  "_37806_",
  "_37807_",
  "_37808_",
  "_37809_",
  "_37810_",
  "_37811_",
  "_37812_",
  "_37813_",
  "_37814_",
  "_37815_",
  "_37816_",
  "_37817_",
  "_37818_",
  "_37819_",
  "_37820_",
  "_37821_",
  "_37822_",
  "_37823_",
  "_37824_",
  "_37825_",
  "_37826_",
  "_37827_",
  "_37828_",
  "_37829_",
  "_37830_",
  "_37831_",
  "_37832_",
  "_37833_",
  "_38193_",
  "_38194_",
  "_38195_",
  "_38196_",
  "_38197_",
  "_38198_",
  "_38199_",
  "_38209_",
  "_38211_",
  "_38212_",
  "_38213_",
  "_38214_",
  "_38215_",
  "_38217_",
  "_38218_",
  "_38219_",
  "_38220_",
  "_38221_",
  "_38222_",
  "_38223_",
  "_38224_",
  "_38226_",
  "_38227_",
  "_38228_",
  "_38229_",
  "_38231_",
  "_38232_",
  "_38233_",
  "_38234_",
  "_38235_",
  "_38242_",
  "_38244_",
  "_38245_",
  "_38283_",
  "_38285_",
  "_38286_",
  "_38330_",
  "_38331_",
  "_38332_",
  "_38336_",
  "_38337_",
  "_38338_",
  "_38339_",
  "_38340_",
  "_38345_",
  "_38346_",
  "_38348_",
  "_38350_",
  "_38351_",
  "_38352_",
  "_38353_",
  "_38354_",
  "_38355_",
  "_38356_",
  "_38407_",
  "_38409_",
  "_38410_",
  "_38411_",
  "_38412_",
  "_38413_",
  "_38414_",
  "_38415_",
  "_38416_",
  "_38419_",
  "_38420_",
  "_38421_",
  "_38422_",
  "_38423_",
  "_38424_",
  "_38425_",
  "_38426_",
  "_38427_",
  "_38430_",
  "_38431_",
  "_38434_",
  "_38435_",
  "_38436_",
  "_38437_",
  "_38438_",
  "_38439_",
  "_38440_",
  "_38441_",
  "_38442_",
  "_38443_",
  "_38444_",
  "_38445_",
  "_38446_",
  "_38447_",
  "_38448_",
  "_38449_",
  "_38450_",
  "_38452_",
  "_38453_",
  "_38454_",
  "_38455_",
  "_38456_",
  "_38457_",
  "_38481_",
  "_38482_",
  "_38483_",
  "_38484_",
  "_38488_",
  "_38489_",
  "_38490_",
  "_38491_",
  "_38503_",
  "_38504_",
  "_38506_",
  "_38507_",
  "_38508_",
  "_38519_",
  "_38520_",
  "_38521_",
  "_38550_",
  "_38551_",
  "_38552_",
  "_38553_",
  "_38579_",
  "_38580_",
  "_38581_",
  "_38582_",
  "_38583_",
  "_38584_",
  "_38590_",
  "_38591_",
  "_38592_",
  "_38593_",
  "_38595_",
  "_38596_",
  "_38597_",
  "_38609_",
  "_38610_",
  "_38611_",
  "_38643_",
  "_38644_",
  "_38645_",
  "_38685_",
  "_38686_",
  "_38687_",
  "_38688_",
  "_38776_",
  "_38777_",
  "_38778_",
  "_38779_",
  "_38780_",
  "_38781_",
  "_38782_",
  "_38783_",
  "_38784_",
  "_38785_",
  "_38786_",
  "_38787_",
  "_38794_",
  "_38795_",
  "_38796_",
  "_38797_",
  "_38801_",
  "_38802_",
  "_38803_",
  "_38804_",
  "_38807_",
  "_38808_",
  "_38809_",
  "_38810_",
  "_38811_",
  "_38812_",
  "_38813_",
  "_38814_",
  "_38815_",
  "_38816_",
  "_38817_",
  "_38818_",
  "_38821_",
  "_38822_",
  "_38823_",
  "_38835_",
  "_38836_",
  "_38837_",
  "_38839_",
  "_38845_",
  "_38846_",
  "_38847_",
  "_38848_",
  "_38849_",
  "_38850_",
  "_38851_",
  "_38868_",
  "_38869_",
  "_38870_",
  "_38871_",
  "_38877_",
  "_38878_",
  "_38884_",
  "_38885_",
  "_38914_",
  "_38915_",
  "_38916_",
  "_38976_",
  "_38977_",
  "_38978_",
  "_38979_",
  "_38999_",
  "_39000_",
  "_39086_",
  "_39087_",
  "_39098_",
  "_39099_",
  "_39100_",
  "_39117_",
  "_39118_",
  "_39119_",
  "_39123_",
  "_39124_",
  "_39125_",
  "_39173_",
  "_39174_",
  "_39175_",
  "_39194_",
  "_39195_",
  "_39196_",
  "_39197_",
  "_39198_",
  "_39199_",
  "_39200_",
  "_39201_",
  "_39202_",
  "_39203_",
  "_39204_",
  "_39205_",
  "_39206_",
  "_39207_",
  "_39208_",
  "_39209_",
  "_39210_",
  "_39211_",
  "_39212_",
  "_39213_",
  "_39214_",
  "_39215_",
  "_39216_",
  "_39217_",
  "_39218_",
  "_39219_",
  "_39220_",
  "_39221_",
  "_39222_",
  "_39223_",
  "_39224_",
  "_39225_",
  "_39226_",
  "_39227_",
  "_39228_",
  "_39229_",
  "_39230_",
  "_39231_",
  "_39232_",
  "_39233_",
  "_39234_",
  "_39235_",
  "_39236_",
  "_39237_",
  "_39238_",
  "_39239_",
  "_39240_",
  "_39241_",
  "_39242_",
  "_39243_",
  "_39244_",
  "_39245_",
  "_39246_",
  "_39247_",
  "_39268_",
  "_39269_",
  "_39270_",
  "_39289_",
  "_39290_",
  "_39291_",
  "_39312_",
  "_39313_",
  "_39314_",
  "_39315_",
  "_39338_",
  "_39339_",
  "_39340_",
  "_39377_",
  "_39378_",
  "_39379_",
  "_39405_",
  "_39406_",
  "_39439_",
  "_39440_",
  "_39441_",
  "_39442_",
  "_39447_",
  "_39448_",
  "_39449_",
  "_39450_",
  "_39452_",
  "_39453_",
  "_39454_",
  "_39455_",
  "_39490_",
  "_39491_",
  "_39492_",
  "_39493_",
  "_39498_",
  "_39499_",
  "_39500_",
  "_39501_",
  "_39531_",
  "_39532_",
  "_39533_",
  "_39534_",
  "_39535_",
  "_39556_",
  "_39557_",
  "_39558_",
  "_39559_",
  "_39560_",
  "_39561_",
  "_39562_",
  "_39563_",
  "_39564_",
  "_39568_",
  "_39569_",
  "_39570_",
  "_39571_",
  "_39574_",
  "_39575_",
  "_39576_",
  "_39577_",
  "_39640_",
  "_39641_",
  "_39642_",
  "_39643_",
  "_39644_",
  "_39645_",
  "_39657_",
  "_39658_",
  "_39659_",
  "_39660_",
  "_39688_",
  "_39689_",
  "_39690_",
  "_39691_",
  "_39728_",
  "_39729_",
  "_39738_",
  "_39739_",
  "_39740_",
  "_39741_",
  "_39767_",
  "_39768_",
  "_39769_",
  "_39770_",
  "_39808_",
  "_39809_",
  "_39810_",
  "_39819_",
  "_39820_",
  "_39821_",
  "_39822_",
  "_39832_",
  "_39833_",
  "_39834_",
  "_39835_",
  "_39842_",
  "_39843_",
  "_39851_",
  "_39852_",
  "_39853_",
  "_39854_",
  "_39859_",
  "_39860_",
  "_39861_",
  "_39862_",
  "_39865_",
  "_39866_",
  "_39867_",
  "_39870_",
  "_39871_",
  "_39872_",
  "_39875_",
  "_39876_",
  "_39877_",
  "_39878_",
  "_39879_",
  "_39880_",
  "_39881_",
  "_39885_",
  "_39886_",
  "_39889_",
  "_39890_",
  "_39891_",
  "_39892_",
  "_39895_",
  "_39896_",
  "_39897_",
  "_39901_",
  "_39902_",
  "_39903_",
  "_39932_",
  "_39933_",
  "_39948_",
  "_39949_",
  "_39950_",
  "_39951_",
  "_39952_",
  "_39953_",
  "_39954_",
  "_39955_",
  "_39956_",
  "_39957_",
  "_39958_",
  "_39959_",
  "_39960_",
  "_44796_",
  "_44797_",
  "_44798_",
  "_44803_",
  "_45110_",
  "_45114_",
  "_45115_",
  "_45116_",
  "_45117_",
  "_45119_",
  "_45122_",
  "_45128_",
  "_45130_",
  "_45131_",
  "_45134_",
  "_45135_",
  "_45137_",
  "_45138_",
  "_45139_",
  "_45140_",
  "_45141_",
  "_45142_",
  "_45659_",
  "_45660_",
  "_45661_",
  "_45662_",
  "_45663_",
  "_45664_",
  "_45665_",
  "_45666_",
  "_45667_",
  "_45668_",
  "_45669_",
  "_45670_",
  "_45671_",
  "_45675_",
  "_45676_",
  "_45677_",
  "_45679_",
  "_45680_",
  "_45681_",
  "_45683_",
  "_45686_",
  "_45687_",
  "_45688_",
  "_45692_",
  "_45693_",
  "_45694_",
  "_45697_",
  "_45698_",
  "_45701_",
  "_45702_",
  "_45703_",
  "_45704_",
  "_45705_",
  "_45708_",
  "_45709_",
  "_45711_",
  "_45712_",
  "_45713_",
  "_45717_",
  "_45718_",
  "_45719_",
  "_45720_",
  "_45721_",
  "_45722_",
  "_45723_",
  "_45724_",
  "_45725_",
  "_45728_",
  "_45729_",
  "_45730_",
  "_45731_",
  "_45732_",
  "_45733_",
  "_45734_",
  "_45737_",
  "_45738_",
  "_45739_",
  "_45740_",
  "_45741_",
  "_45742_",
  "_45743_",
  "_45745_",
  "_45746_",
  "_45747_",
  "_45748_",
  "_45749_",
  "_45750_",
  "_45751_",
  "_45753_",
  "_45754_",
  "_45755_",
  "_45756_",
  "_45757_",
  "_45758_",
  "_45759_",
  "_45761_",
  "_45762_",
  "_45763_",
  "_45764_",
  "_45765_",
  "_45766_",
  "_45767_",
  "_45769_",
  "_45770_",
  "_45771_",
  "_45772_",
  "_45773_",
  "_45774_",
  "_45775_",
  "_45778_",
  "_45779_",
  "_45781_",
  "_45782_",
  "_45783_",
  "_45784_",
  "_45786_",
  "_45787_",
  "_45788_",
  "_45789_",
  "_45790_",
  "_45791_",
  "_45792_",
  "_45793_",
  "_45794_",
  "_45795_",
  "_45796_",
  "_45797_",
  "_45798_",
  "_45799_",
  "_45800_",
  "_45801_",
  "_45802_",
  "_45803_",
  "_45804_",
  "_45805_",
  "_45806_",
  "_45807_",
  "_45808_",
  "_45809_",
  "_45810_",
  "_45811_",
  "_45812_",
  "_45813_",
  "_45814_",
  "_45815_",
  "_45816_",
  "_45817_",
  "_45818_",
  "_45819_",
  "_45821_",
  "_45823_",
  "_45826_",
  "_45827_",
  "_45828_",
  "_45829_",
  "_45830_",
  "_45831_",
  "_45832_",
  "_45834_",
  "_45837_",
  "_45838_",
  "_45840_",
  "_45841_",
  "_45844_",
  "_45845_",
  "_45848_",
  "_45849_",
  "_45850_",
  "_45851_",
  "_45852_",
  "_45853_",
  "_45854_",
  "_45855_",
  "_45856_",
  "_45857_",
  "_45859_",
  "_45860_",
  "_45862_",
  "_45863_",
  "_45864_",
  "_45865_",
  "_45866_",
  "_45867_",
  "_45868_",
  "_45869_",
  "_45870_",
  "_45871_",
  "_45872_",
  "_45875_",
  "_45877_",
  "_45878_",
  "_45879_",
  "_45880_",
  "_45883_",
  "_45884_",
  "_45885_",
  "_45886_",
  "_45887_",
  "_45888_",
  "_45893_",
  "_45896_",
  "_45897_",
  "_45899_",
  "_45900_",
  "_45901_",
  "_45903_",
  "_45905_",
  "_45907_",
  "_45908_",
  "_45909_",
  "_45910_",
  "_45911_",
  "_45912_",
  "_45913_",
  "_45914_",
  "_45915_",
  "_45916_",
  "_45917_",
  "_45918_",
  "_45919_",
  "_45920_",
  "_45921_",
  "_45922_",
  "_45923_",
  "_45924_",
  "_45925_",
  "_45926_",
  "_45927_",
  "_45928_",
  "_45929_",
  "_45930_",
  "_45931_",
  "_45932_",
  "_45933_",
  "_45934_",
  "_45935_",
  "_45936_",
  "_45937_",
  "_45938_",
  "_45939_",
  "_45940_",
  "_45941_",
  "_45942_",
  "_45943_",
  "_45944_",
  "_45945_",
  "_45946_",
  "_45947_",
  "_45948_",
  "_45949_",
  "_45950_",
  "_45951_",
  "_45952_",
  "_45953_",
  "_45954_",
  "_45955_",
  "_45956_",
  "_45957_",
  "_45958_",
  "_45959_",
  "_45960_",
  "_45963_",
  "_45964_",
  "_45968_",
  "_45969_",
  "_45970_",
  "_45971_",
  "_45972_",
  "_45973_",
  "_45974_",
  "_45975_",
  "_45977_",
  "_45978_",
  "_45979_",
  "_45980_",
  "_45981_",
  "_45982_",
  "_45983_",
  "_45984_",
  "_45985_",
  "_45986_",
  "_45987_",
  "_45988_",
  "_45989_",
  "_45992_",
  "_45993_",
  "_45994_",
  "_45995_",
  "_45996_",
  "_45997_",
  "_45998_",
  "_45999_",
  "_46000_",
  "_46001_",
  "_46002_",
  "_46005_",
  "_46006_",
  "_46007_",
  "_46008_",
  "_46009_",
  "_46010_",
  "_46011_",
  "_46012_",
  "_46013_",
  "_46014_",
  "_46015_",
  "_46016_",
  "_46017_",
  "_46018_",
  "_46019_",
  "_46020_",
  "_46021_",
  "_46022_",
  "_46023_",
  "_46024_",
  "_46025_",
  "_46026_",
  "_46028_",
  "_46029_",
  "_46033_",
  "_46034_",
  "_46036_",
  "_46037_",
  "_46039_",
  "_46040_",
  "_46041_",
  "_46043_",
  "_46044_",
  "_46045_",
  "_46046_",
  "_46047_",
  "_46048_",
  "_46049_",
  "_46050_",
  "_46051_",
  "_46052_",
  "_46053_",
  "_46054_",
  "_46055_",
  "_46056_",
  "_46057_",
  "_46058_",
  "_46059_",
  "_46060_",
  "_46061_",
  "_46062_",
  "_46063_",
  "_46064_",
  "_46065_",
  "_46066_",
  "_46067_",
  "_46068_",
  "_46069_",
  "_46070_",
  "_46071_",
  "_46072_",
  "_46073_",
  "_46074_",
  "_46075_",
  "_46076_",
  "_46077_",
  "_46078_",
  "_46079_",
  "_46081_",
  "_46082_",
  "_46083_",
  "_46084_",
  "_46086_",
  "_46087_",
  "_46090_",
  "_46091_",
  "_46092_",
  "_46093_",
  "_46094_",
  "_46098_",
  "_46099_",
  "_46102_",
  "_46105_",
  "_46106_",
  "_46107_",
  "_46109_",
  "_46110_",
  "_46111_",
  "_46112_",
  "_46113_",
  "_46114_",
  "_46115_",
  "_46116_",
  "_46118_",
  "_46119_",
  "_46120_",
  "_46121_",
  "_46122_",
  "_46123_",
  "_46124_",
  "_46125_",
  "_46126_",
  "_46127_",
  "_46128_",
  "_46129_",
  "_46130_",
  "_46131_",
  "_46132_",
  "_46133_",
  "_46134_",
  "_46135_",
  "_46138_",
  "_46139_",
  "_46140_",
  "_46141_",
  "_46142_",
  "_46143_",
  "_46144_",
  "_46145_",
  "_46146_",
  "_46147_",
  "_46148_",
  "_46149_",
  "_46150_",
  "_46151_",
  "_46152_",
  "_46153_",
  "_46154_",
  "_46155_",
  "_46156_",
  "_46157_",
  "_46158_",
  "_46159_",
  "_46160_",
  "_46161_",
  "_46162_",
  "_46163_",
  "_46164_",
  "_46165_",
  "_46166_",
  "_46167_",
  "_46168_",
  "_46169_",
  "_46170_",
  "_46171_",
  "_46172_",
  "_46173_",
  "_46174_",
  "_46175_",
  "_46176_",
  "_46177_",
  "_46178_",
  "_46179_",
  "_46180_",
  "_46181_",
  "_46182_",
  "_46183_",
  "_46184_",
  "_46185_",
  "_46186_",
  "_46187_",
  "_46188_",
  "_46189_",
  "_46192_",
  "_46193_",
  "_46194_",
  "_46195_",
  "_46196_",
  "_46197_",
  "_46198_",
  "_46201_",
  "_46204_",
  "_46205_",
  "_46206_",
  "_46207_",
  "_46208_",
  "_46209_",
  "_46210_",
  "_46211_",
  "_46212_",
  "_46213_",
  "_46214_",
  "_46215_",
  "_46216_",
  "_46217_",
  "_46218_",
  "_46219_",
  "_46220_",
  "_46221_",
  "_46222_",
  "_46223_",
  "_46224_",
  "_46225_",
  "_46226_",
  "_46227_",
  "_46229_",
  "_46234_",
  "_46235_",
  "_46236_",
  "_46238_",
  "_46239_",
  "_46240_",
  "_46241_",
  "_46242_",
  "_46243_",
  "_46244_",
  "_46245_",
  "_46246_",
  "_46247_",
  "_46248_",
  "_46249_",
  "_46250_",
  "_46251_",
  "_46252_",
  "_46253_",
  "_46254_",
  "_46255_",
  "_46256_",
  "_46257_",
  "_46258_",
  "_46259_",
  "_46260_",
  "_46261_",
  "_46262_",
  "_46263_",
  "_46264_",
  "_46265_",
  "_46266_",
  "_46267_",
  "_46268_",
  "_46269_",
  "_46270_",
  "_46271_",
  "_46272_",
  "_46273_",
  "_46274_",
  "_46275_",
  "_46276_",
  "_46277_",
  "_46278_",
  "_46279_",
  "_46280_",
  "_46281_",
  "_46282_",
  "_46283_",
  "_46284_",
  "_46285_",
  "_46286_",
  "_46287_",
  "_46288_",
  "_46289_",
  "_46290_",
  "_46291_",
  "_46292_",
  "_46293_",
  "_46294_",
  "_46295_",
  "_46296_",
  "_46297_",
  "_46298_",
  "_46299_",
  "_46300_",
  "_46301_",
  "_46302_",
  "_46303_",
  "_46304_",
  "_46305_",
  "_46306_",
  "_46308_",
  "_46309_",
  "_46310_",
  "_46311_",
  "_46312_",
  "_46313_",
  "_46314_",
  "_46315_",
  "_46316_",
  "_46317_",
  "_46318_",
  "_46319_",
  "_46320_",
  "_46321_",
  "_46322_",
  "_46323_",
  "_46324_",
  "_46325_",
  "_46326_",
  "_46327_",
  "_46328_",
  "_46329_",
  "_46330_",
  "_46331_",
  "_46332_",
  "_46333_",
  "_46334_",
  "_46335_",
  "_46336_",
  "_46337_",
  "_46338_",
  "_46339_",
  "_46340_",
  "_46341_",
  "_46342_",
  "_46343_",
  "_46344_",
  "_46345_",
  "_46346_",
  "_46347_",
  "_46348_",
  "_46349_",
  "_46350_",
  "_46351_",
  "_46352_",
  "_46353_",
  "_46354_",
  "_46355_",
  "_46356_",
  "_46357_",
  "_46358_",
  "_46359_",
  "_46360_",
  "_46361_",
  "_46362_",
  "_46363_",
  "_46364_",
  "_46365_",
  "_46366_",
  "_46367_",
  "_46368_",
  "_46369_",
  "_46370_",
  "_46371_",
  "_46373_",
  "_46374_",
  "_46378_",
  "_46379_",
  "_46381_",
  "_46382_",
  "_46384_",
  "_46385_",
  "_46387_",
  "_46388_",
  "_46391_",
  "_46392_",
  "_46393_",
  "_46394_",
  "_46395_",
  "_46398_",
  "_46400_",
  "_46401_",
  "_46402_",
  "_46403_",
  "_46404_",
  "_46405_",
  "_46406_",
  "_46407_",
  "_46408_",
  "_46409_",
  "_46410_",
  "_46411_",
  "_46412_",
  "_46413_",
  "_46414_",
  "_46415_",
  "_46416_",
  "_46417_",
  "_46418_",
  "_46419_",
  "_46420_",
  "_46421_",
  "_46422_",
  "_46423_",
  "_46424_",
  "_46425_",
  "_46426_",
  "_46427_",
  "_46428_",
  "place5410",
  "place5411",
  "place5412",
  "place5413",
  "place5414",
  "place5415",
  "place5416",
  "place5417",
  "place5418",
  "place5419",
  "place5420",
  "place5421",
  "place5422",
  "place5423",
  "place5424",
  "place5425",
  "place5426",
  "place5427",
  "place5428",
  "place5429",
  "place5430",
  "place5431",
  "place5432",
  "place5433",
  "place5434",
  "place5435",
  "place5436",
  "place5437",
  "place5438",
  "place5439",
  "place5440",
  "place5441",
  "place5442",
  "place5443",
  "place5444",
  "place5445",
  "place5446",
  "place5447",
  "place5448",
  "place5449",
  "place5450",
  "place5451",
  "place5452",
  "place5453",
  "place5454",
  "place5455",
  "place5456",
  "place5457",
  "place5458",
  "place5459",
  "place5460",
  "place5461",
  "place5462",
  "place5463",
  "place5464",
  "place5465",
  "place5466",
  "place5467",
  "place5468",
  "place5469",
  "place5470",
  "place5471",
  "place5472",
  "place5473",
  "place5474",
  "place5475",
  "place5476",
  "place5477",
  "place5478",
  "place5479",
  "place5480",
  "place5481",
  "place5482",
  "place5483",
  "place5484",
  "place5485",
  "place5486",
  "place5487",
  "place5488",
  "place5489",
  "place5490",
  "place5491",
  "place5492",
  "place5493",
  "place5494",
  "place5495",
  "place5496",
  "place5497",
  "place5498",
  "place5499",
  "place5500",
  "place5501",
  "place5502",
  "place5503",
  "place5504",
  "place5505",
  "place5506",
  "place5507",
  "place5508",
  "place5509",
  "place5510",
  "place5511",
  "place5512",
  "place5513",
  "place5514",
  "place5515",
  "place5516",
  "place5517",
  "place5518",
  "place5519",
  "place5520",
  "place5521",
  "place5522",
  "place5523",
  "place5524",
  "place5525",
  "place5526",
  "place5527",
  "place5528",
  "place5529",
  "place5530",
  "place5531",
  "place5532",
  "place5533",
  "place5534",
  "place5535",
  "place5536",
  "place5537",
  "place5538",
  "place5539",
  "place5540",
  "place5541",
  "place5542",
  "place5543",
  "place5544",
  "place5545",
  "place5546",
  "place5547",
  "place5548",
  "place5549",
  "place5550",
  "place5551",
  "place5552",
  "place5553",
  "place5554",
  "place5555",
  "place5556",
  "place5557",
  "place5558",
  "place5559",
  "place5560",
  "place5561",
  "place5562",
  "place5563",
  "place5564",
  "place5565",
  "place5566",
  "place5567",
  "place5568",
  "place5569",
  "place5570",
  "place5571",
  "place5573",
  "place5574",
  "place5575",
  "place5576",
  "place5577",
  "place5578",
  "place5579",
  "place5580",
  "place5581",
  "place5582",
  "place5583",
  "place5584",
  "place5585",
  "place5586",
  "place5587",
  "place5588",
  "place5589",
  "place5590",
  "place5591",
  "place5592",
  "place5593",
  "place5594",
  "place5595",
  "place5596",
  "place5597",
  "place5598",
  "place5599",
  "place5600",
  "place5601",
  "place5602",
  "place5603",
  "place5604",
  "place5605",
  "place5606",
  "place5607",
  "place5608",
  "place5609",
  "place5610",
  "place5611",
  "place5612",
  "place5613",
  "place5614",
  "place5615",
  "place5616",
  "place5617",
  "place5618",
  "place5619",
  "place5620",
  "place5621",
  "place5622",
  "place5623",
  "place5624",
  "place5625",
  "place5626",
  "place5627",
  "place5628",
  "place5629",
  "place5630",
  "place5631",
  "place5632",
  "place5633",
  "place5634",
  "place5635",
  "place5636",
  "place5637",
  "place5638",
  "place5639",
  "place5640",
  "place5641",
  "place5642",
  "place5643",
  "place5644",
  "place5645",
  "place5646",
  "place5647",
  "place5648",
  "place5649",
  "place5650",
  "place5651",
  "place5652",
  "place5653",
  "place5654",
  "place5655",
  "place5656",
  "place5657",
  "place5658",
  "place5659",
  "place5660",
  "place5661",
  "place5662",
  "place5663",
  "place5664",
  "place5665",
  "place5666",
  "place5667",
  "place5668",
  "place5669",
  "place5670",
  "place5671",
  "place5672",
  "place5673",
  "place5674",
  "place5675",
  "place5676",
  "place5677",
  "place5678",
  "place5679",
  "place5680",
  "place5681",
  "place5682",
  "place5683",
  "place5684",
  "place5685",
  "place5686",
  "place5687",
  "place5688",
  "place5700",
  "place5701",
  "place5702",
  "place5703",
  "place5704",
  "place5705",
  "place5706",
  "place5707",
  "place5708",
  "place5722",
  "place5723",
  "place5724",
  "place5725",
  "place5726",
  "place5727",
  "place5728",
  "place5729",
  "place5730",
  "place5731",
  "place5732",
  "place5733",
  "place5734",
  "place5735",
  "place5736",
  "place5737",
  "place5738",
  "place5739",
  "place5740",
  "place5741",
  "place5742",
  "place5759",
  "place5760",
  "place5761",
  "place5762",
  "place5763",
  "place5764",
  "place5765",
  "place5766",
  "place5767",
  "place5768",
  "place5769",
  "place5770",
  "place5771",
  "place5772",
  "place5773",
  "place5774",
  "place5775",
  "place5776",
  "place5777",
  "place5778",
  "place5855",
  "place5856",
  "place5857",
  "place5858",
  "place5859",
  "place5860",
  "place5861",
  "place5862",
  "place5863",
  "place5864",
  "place5865",
  "place5866",
  "place5867",
  "place5868",
  "place5869",
  "place5870",
  "place5871",
  "place5872",
  "place5873",
  "place5874",
  "place5875",
  "place5876",
  "place5877",
  "place5878",
  "place5879",
  "place5880",
  "place5912",
  "place5913",
  "place5914",
  "place5915",
  "place5916",
  "place5930",
  "place5931",
  "place5955",
  "place5956",
  "place5977",
  "place5984",
  "place5985",
  "place5986",
  "place5987",
  "place5988",
  "place5989",
  "place5990",
  "place5991",
  "place5992",
  "place5993",
  "place5994",
  "place5995",
  "place5996",
  "place5997",
  "place5998",
  "place5999",
  "place6000",
  "place6001",
  "place6002",
  "place6003",
  "place6004",
  "place6005",
  "place6006",
  "place6007",
  "place6008",
  "place6009",
  "place6010",
  "place6011",
  "place6012",
  "place6013",
  "place6014",
  "place6018",
  "place6019",
  "place6020",
  "place6021",
  "place6022",
  "place6269",
  "place6270",
  "place6271",
  "place6272",
  "place6273",
  "place6274",
  "place6275",
  "place6276",
  "place6277",
  "place6278",
  "place6279",
  "place6280",
  "place6281",
  "place6282",
  "place6283",
  "place6284",
  "place6285",
  "place6286",
  "place6470",
  "place6471",
  "place6472",
  "place6473",
  "place6474",
  "place6475",
  "place6476",
  "place6477",
  "place6478",
  "place6549",
  "place6550",
  "place6551",
  "place6572",
  "place6751",
  "place6753",
  "place6754",
  "place6877",
  "place7054",
  "place7055",
  "place7056",
  "place7057",
  "place7058",
  "place7059",
  "place7647",
  "place7648",
  "place7656",
  "place7774",
  "place7775",
  "place7968",
  "place7969",
  "place8048",
  "rebuffer9031",
  "rebuffer9032",
]
