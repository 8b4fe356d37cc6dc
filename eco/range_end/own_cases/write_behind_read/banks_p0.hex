0000078000000af0
0000028080000000
0000028088000001
0000028090000002
0000028098000003
0000028100000000
0000028108000001
0000028110000002
0000028118000003
0000028200000000
0000028208000001
0000028210000002
0000028218000003
0000028300000000
0000028308000001
0000028310000002
0000028318000003
0000028400000000
0000028408000001
0000028410000002
0000028418000003
0000028500000000
0000028508000001
0000028510000002
0000028518000003
0000028600000000
0000028608000001
0000028610000002
0000028618000003
0000028700000000
0000028708000001
0000028710000002
0000028718000003
0000028800000000
0000028808000001
0000028810000002
0000028818000003
0000028900000000
0000028908000001
0000028910000002
0000028918000003
0000028a00000000
0000028a08000001
0000028a10000002
0000028a18000003
0000028b00000000
0000028b08000001
0000028b10000002
0000028b18000003
0000028c00000000
0000028c08000001
0000028c10000002
0000028c18000003
0000028d00000000
0000028d08000001
0000028d10000002
0000028d18000003
0000028e00000000
0000028e08000001
0000028e10000002
0000028e18000003
0000028f00000000
0000028f08000001
0000028f10000002
0000028f18000003
0000029000000000
0000029008000001
0000029010000002
0000029018000003
0000029100000000
0000029108000001
0000029110000002
0000029118000003
0000029200000000
0000029208000001
0000029210000002
0000029218000003
0000029300000000
0000029308000001
0000029310000002
0000029318000003
0000029400000000
0000029408000001
0000029410000002
0000029418000003
0000029500000000
0000029508000001
0000029510000002
0000029518000003
0000029600000000
0000029608000001
0000029610000002
0000029618000003
0000029700000000
0000029708000001
0000029710000002
0000029718000003
0000029800000000
0000029808000001
0000029810000002
0000029818000003
0000029900000000
0000029908000001
0000029910000002
0000029918000003
0000029a00000000
0000029a08000001
0000029a10000002
0000029a18000003
0000029b00000000
0000029b08000001
0000029b10000002
0000029b18000003
0000029c00000000
0000029c08000001
0000029c10000002
0000029c18000003
0000029d00000000
0000029d08000001
0000029d10000002
0000029d18000003
0000029e00000000
0000029e08000001
0000029e10000002
0000029e18000003
0000029f00000000
0000029f08000001
0000029f10000002
0000029f18000003
000002a000000000
000002a008000001
000002a010000002
000002a018000003
000002a100000000
000002a108000001
000002a110000002
000002a118000003
000002a200000000
000002a208000001
000002a210000002
000002a218000003
000002a300000000
000002a308000001
000002a310000002
000002a318000003
000002a400000000
000002a408000001
000002a410000002
000002a418000003
000002a500000000
000002a508000001
000002a510000002
000002a518000003
000002a600000000
000002a608000001
000002a610000002
000002a618000003
000002a700000000
000002a708000001
000002a710000002
000002a718000003
000002a800000000
000002a808000001
000002a810000002
000002a818000003
000002a8a0000004
000002a900000000
000002a908000001
000002a910000002
000002a918000003
000002a920000004
000002aa00000000
000002aa08000001
000002aa10000002
000002aa18000003
000002aa20000004
000002ab00000000
000002ab08000001
000002ab10000002
000002ab18000003
000002ab20000004
000002ac00000000
000002ac08000001
000002ac10000002
000002ac18000003
000002ac20000004
000002ad00000000
000002ad08000001
000002ad10000002
000002ad18000003
000002ad20000004
000002ae00000000
000002ae08000001
000002ae10000002
000002ae18000003
000002ae20000004
000002af00000000
000002af08000001
000002af10000002
000002af18000003
000002af20000004
000002b000000000
000002b008000001
000002b010000002
000002b018000003
000002b020000004
000002b100000000
000002b108000001
000002b110000002
000002b118000003
000002b120000004
000002b200000000
000002b208000001
000002b210000002
000002b218000003
000002b220000004
000002b300000000
000002b308000001
000002b310000002
000002b318000003
000002b320000004
000002b400000000
000002b408000001
000002b410000002
000002b418000003
000002b420000004
000002b500000000
000002b508000001
000002b510000002
000002b518000003
000002b520000004
000002b600000000
000002b608000001
000002b610000002
000002b618000003
000002b620000004
000002b700000000
000002b708000001
000002b710000002
000002b718000003
000002b720000004
000002b800000000
000002b808000001
000002b810000002
000002b818000003
000002b820000004
000002b900000000
000002b908000001
000002b910000002
000002b918000003
000002b920000004
000002ba00000000
000002ba08000001
000002ba10000002
000002ba18000003
000002ba20000004
000002bb00000000
000002bb08000001
000002bb10000002
000002bb18000003
000002bb20000004
000002bc00000000
000002bc08000001
000002bc10000002
000002bc18000003
000002bc20000004
000002bd00000000
000002bd08000001
000002bd10000002
000002bd18000003
000002bd20000004
000002be00000000
000002be08000001
000002be10000002
000002be18000003
000002be20000004
000002bf00000000
000002bf08000001
000002bf10000002
000002bf18000003
000002bf20000004
000002c000000000
000002c008000001
000002c010000002
000002c018000003
000002c020000004
000002c100000000
000002c108000001
000002c110000002
000002c118000003
000002c120000004
000002c200000000
000002c208000001
000002c210000002
000002c218000003
000002c220000004
000002c300000000
000002c308000001
000002c310000002
000002c318000003
000002c320000004
000002c400000000
000002c408000001
000002c410000002
000002c418000003
000002c420000004
000002c500000000
000002c508000001
000002c510000002
000002c518000003
000002c520000004
000002c600000000
000002c608000001
000002c610000002
000002c618000003
000002c620000004
000002c700000000
000002c708000001
000002c710000002
000002c718000003
000002c720000004
000002c800000000
000002c808000001
000002c810000002
000002c818000003
000002c820000004
000002c900000000
000002c908000001
000002c910000002
000002c918000003
000002c920000004
000002ca00000000
000002ca08000001
000002ca10000002
000002ca18000003
000002ca20000004
000002cb00000000
000002cb08000001
000002cb10000002
000002cb18000003
000002cb20000004
000002cc00000000
000002cc08000001
000002cc10000002
000002cc18000003
000002cc20000004
000002cd00000000
000002cd08000001
000002cd10000002
000002cd18000003
000002cd20000004
000002ce00000000
000002ce08000001
000002ce10000002
000002ce18000003
000002ce20000004
000002cf00000000
000002cf08000001
000002cf10000002
000002cf18000003
000002cf20000004
000002d000000000
000002d008000001
000002d010000002
000002d018000003
000002d020000004
000002d0a8000005
000002d100000000
000002d108000001
000002d110000002
000002d118000003
000002d120000004
000002d128000005
000002d200000000
000002d208000001
000002d210000002
000002d218000003
000002d220000004
000002d228000005
000002d300000000
000002d308000001
000002d310000002
000002d318000003
000002d320000004
000002d328000005
000002d400000000
000002d408000001
000002d410000002
000002d418000003
000002d420000004
000002d428000005
000002d500000000
000002d508000001
000002d510000002
000002d518000003
000002d520000004
000002d528000005
000002d600000000
000002d608000001
000002d610000002
000002d618000003
000002d620000004
000002d628000005
000002d700000000
000002d708000001
000002d710000002
000002d718000003
000002d720000004
000002d728000005
000002d800000000
000002d808000001
000002d810000002
000002d818000003
000002d820000004
000002d828000005
000002d900000000
000002d908000001
000002d910000002
000002d918000003
000002d920000004
000002d928000005
000002da00000000
000002da08000001
000002da10000002
000002da18000003
000002da20000004
000002da28000005
000002db00000000
000002db08000001
000002db10000002
000002db18000003
000002db20000004
000002db28000005
000002dc00000000
000002dc08000001
000002dc10000002
000002dc18000003
000002dc20000004
000002dc28000005
000002dd00000000
000002dd08000001
000002dd10000002
000002dd18000003
000002dd20000004
000002dd28000005
000002de00000000
000002de08000001
000002de10000002
000002de18000003
000002de20000004
000002de28000005
000002df00000000
000002df08000001
000002df10000002
000002df18000003
000002df20000004
000002df28000005
000002e000000000
000002e008000001
000002e010000002
000002e018000003
000002e020000004
000002e028000005
000002e100000000
000002e108000001
000002e110000002
000002e118000003
000002e120000004
000002e128000005
000002e200000000
000002e208000001
000002e210000002
000002e218000003
000002e220000004
000002e228000005
000002e300000000
000002e308000001
000002e310000002
000002e318000003
000002e320000004
000002e328000005
000002e400000000
000002e408000001
000002e410000002
000002e418000003
000002e420000004
000002e428000005
000002e500000000
000002e508000001
000002e510000002
000002e518000003
000002e520000004
000002e528000005
000002e600000000
000002e608000001
000002e610000002
000002e618000003
000002e620000004
000002e628000005
000002e700000000
000002e708000001
000002e710000002
000002e718000003
000002e720000004
000002e728000005
000002e800000000
000002e808000001
000002e810000002
000002e818000003
000002e820000004
000002e828000005
000002e900000000
000002e908000001
000002e910000002
000002e918000003
000002e920000004
000002e928000005
000002ea00000000
000002ea08000001
000002ea10000002
000002ea18000003
000002ea20000004
000002ea28000005
000002eb00000000
000002eb08000001
000002eb10000002
000002eb18000003
000002eb20000004
000002eb28000005
000002ec00000000
000002ec08000001
000002ec10000002
000002ec18000003
000002ec20000004
000002ec28000005
000002ed00000000
000002ed08000001
000002ed10000002
000002ed18000003
000002ed20000004
000002ed28000005
000002ee00000000
000002ee08000001
000002ee10000002
000002ee18000003
000002ee20000004
000002ee28000005
000002ef00000000
000002ef08000001
000002ef10000002
000002ef18000003
000002ef20000004
000002ef28000005
000002f000000000
000002f008000001
000002f010000002
000002f018000003
000002f020000004
000002f028000005
000002f100000000
000002f108000001
000002f110000002
000002f118000003
000002f120000004
000002f128000005
000002f200000000
000002f208000001
000002f210000002
000002f218000003
000002f220000004
000002f228000005
000002f300000000
000002f308000001
000002f310000002
000002f318000003
000002f320000004
000002f328000005
000002f400000000
000002f408000001
000002f410000002
000002f418000003
000002f420000004
000002f428000005
000002f500000000
000002f508000001
000002f510000002
000002f518000003
000002f520000004
000002f528000005
000002f600000000
000002f608000001
000002f610000002
000002f618000003
000002f620000004
000002f628000005
000002f700000000
000002f708000001
000002f710000002
000002f718000003
000002f720000004
000002f728000005
000002f800000000
000002f808000001
000002f810000002
000002f818000003
000002f820000004
000002f828000005
000002f8b0000006
000002f900000000
000002f908000001
000002f910000002
000002f918000003
000002f920000004
000002f928000005
000002f930000006
000002fa00000000
000002fa08000001
000002fa10000002
000002fa18000003
000002fa20000004
000002fa28000005
000002fa30000006
000002fb00000000
000002fb08000001
000002fb10000002
000002fb18000003
000002fb20000004
000002fb28000005
000002fb30000006
000002fc00000000
000002fc08000001
000002fc10000002
000002fc18000003
000002fc20000004
000002fc28000005
000002fc30000006
000002fd00000000
000002fd08000001
000002fd10000002
000002fd18000003
000002fd20000004
000002fd28000005
000002fd30000006
000002fe00000000
000002fe08000001
000002fe10000002
000002fe18000003
000002fe20000004
000002fe28000005
000002fe30000006
000002ff00000000
000002ff08000001
000002ff10000002
000002ff18000003
000002ff20000004
000002ff28000005
000002ff30000006
0000030000000000
0000030008000001
0000030010000002
0000030018000003
0000030020000004
0000030028000005
0000030030000006
0000030100000000
0000030108000001
0000030110000002
0000030118000003
0000030120000004
0000030128000005
0000030130000006
0000030200000000
0000030208000001
0000030210000002
0000030218000003
0000030220000004
0000030228000005
0000030230000006
0000030300000000
0000030308000001
0000030310000002
0000030318000003
0000030320000004
0000030328000005
0000030330000006
0000030400000000
0000030408000001
0000030410000002
0000030418000003
0000030420000004
0000030428000005
0000030430000006
0000030500000000
0000030508000001
0000030510000002
0000030518000003
0000030520000004
0000030528000005
0000030530000006
0000030600000000
0000030608000001
0000030610000002
0000030618000003
0000030620000004
0000030628000005
0000030630000006
0000030700000000
0000030708000001
0000030710000002
0000030718000003
0000030720000004
0000030728000005
0000030730000006
0000030800000000
0000030808000001
0000030810000002
0000030818000003
0000030820000004
0000030828000005
0000030830000006
0000030900000000
0000030908000001
0000030910000002
0000030918000003
0000030920000004
0000030928000005
0000030930000006
0000030a00000000
0000030a08000001
0000030a10000002
0000030a18000003
0000030a20000004
0000030a28000005
0000030a30000006
0000030b00000000
0000030b08000001
0000030b10000002
0000030b18000003
0000030b20000004
0000030b28000005
0000030b30000006
0000030c00000000
0000030c08000001
0000030c10000002
0000030c18000003
0000030c20000004
0000030c28000005
0000030c30000006
0000030d00000000
0000030d08000001
0000030d10000002
0000030d18000003
0000030d20000004
0000030d28000005
0000030d30000006
0000030e00000000
0000030e08000001
0000030e10000002
0000030e18000003
0000030e20000004
0000030e28000005
0000030e30000006
0000030f00000000
0000030f08000001
0000030f10000002
0000030f18000003
0000030f20000004
0000030f28000005
0000030f30000006
0000031000000000
0000031008000001
0000031010000002
0000031018000003
0000031020000004
0000031028000005
0000031030000006
0000031100000000
0000031108000001
0000031110000002
0000031118000003
0000031120000004
0000031128000005
0000031130000006
0000031200000000
0000031208000001
0000031210000002
0000031218000003
0000031220000004
0000031228000005
0000031230000006
0000031300000000
0000031308000001
0000031310000002
0000031318000003
0000031320000004
0000031328000005
0000031330000006
0000031400000000
0000031408000001
0000031410000002
0000031418000003
0000031420000004
0000031428000005
0000031430000006
0000031500000000
0000031508000001
0000031510000002
0000031518000003
0000031520000004
0000031528000005
0000031530000006
0000031600000000
0000031608000001
0000031610000002
0000031618000003
0000031620000004
0000031628000005
0000031630000006
0000031700000000
0000031708000001
0000031710000002
0000031718000003
0000031720000004
0000031728000005
0000031730000006
0000031800000000
0000031808000001
0000031810000002
0000031818000003
0000031820000004
0000031828000005
0000031830000006
0000031900000000
0000031908000001
0000031910000002
0000031918000003
0000031920000004
0000031928000005
0000031930000006
0000031a00000000
0000031a08000001
0000031a10000002
0000031a18000003
0000031a20000004
0000031a28000005
0000031a30000006
0000031b00000000
0000031b08000001
0000031b10000002
0000031b18000003
0000031b20000004
0000031b28000005
0000031b30000006
0000031c00000000
0000031c08000001
0000031c10000002
0000031c18000003
0000031c20000004
0000031c28000005
0000031c30000006
0000031d00000000
0000031d08000001
0000031d10000002
0000031d18000003
0000031d20000004
0000031d28000005
0000031d30000006
0000031e00000000
0000031e08000001
0000031e10000002
0000031e18000003
0000031e20000004
0000031e28000005
0000031e30000006
0000031f00000000
0000031f08000001
0000031f10000002
0000031f18000003
0000031f20000004
0000031f28000005
0000031f30000006
0000032008000001
0000032010000002
0000032018000003
0000032020000004
0000032028000005
0000032030000006
00000320b8000007
0000032108000001
0000032110000002
0000032118000003
0000032120000004
0000032128000005
0000032130000006
0000032138000007
0000032208000001
0000032210000002
0000032218000003
0000032220000004
0000032228000005
0000032230000006
0000032238000007
0000032308000001
0000032310000002
0000032318000003
0000032320000004
0000032328000005
0000032330000006
0000032338000007
0000032408000001
0000032410000002
0000032418000003
0000032420000004
0000032428000005
0000032430000006
0000032438000007
0000032508000001
0000032510000002
0000032518000003
0000032520000004
0000032528000005
0000032530000006
0000032538000007
0000032608000001
0000032610000002
0000032618000003
0000032620000004
0000032628000005
0000032630000006
0000032638000007
0000032708000001
0000032710000002
0000032718000003
0000032720000004
0000032728000005
0000032730000006
0000032738000007
0000032808000001
0000032810000002
0000032818000003
0000032820000004
0000032828000005
0000032830000006
0000032838000007
0000032908000001
0000032910000002
0000032918000003
0000032920000004
0000032928000005
0000032930000006
0000032938000007
0000032a08000001
0000032a10000002
0000032a18000003
0000032a20000004
0000032a28000005
0000032a30000006
0000032a38000007
0000032b08000001
0000032b10000002
0000032b18000003
0000032b20000004
0000032b28000005
0000032b30000006
0000032b38000007
0000032c08000001
0000032c10000002
0000032c18000003
0000032c20000004
0000032c28000005
0000032c30000006
0000032c38000007
0000032d08000001
0000032d10000002
0000032d18000003
0000032d20000004
0000032d28000005
0000032d30000006
0000032d38000007
0000032e08000001
0000032e10000002
0000032e18000003
0000032e20000004
0000032e28000005
0000032e30000006
0000032e38000007
0000032f08000001
0000032f10000002
0000032f18000003
0000032f20000004
0000032f28000005
0000032f30000006
0000032f38000007
0000033008000001
0000033010000002
0000033018000003
0000033020000004
0000033028000005
0000033030000006
0000033038000007
0000033108000001
0000033110000002
0000033118000003
0000033120000004
0000033128000005
0000033130000006
0000033138000007
0000033208000001
0000033210000002
0000033218000003
0000033220000004
0000033228000005
0000033230000006
0000033238000007
0000033308000001
0000033310000002
0000033318000003
0000033320000004
0000033328000005
0000033330000006
0000033338000007
0000033408000001
0000033410000002
0000033418000003
0000033420000004
0000033428000005
0000033430000006
0000033438000007
0000033508000001
0000033510000002
0000033518000003
0000033520000004
0000033528000005
0000033530000006
0000033538000007
0000033608000001
0000033610000002
0000033618000003
0000033620000004
0000033628000005
0000033630000006
0000033638000007
0000033708000001
0000033710000002
0000033718000003
0000033720000004
0000033728000005
0000033730000006
0000033738000007
0000033808000001
0000033810000002
0000033818000003
0000033820000004
0000033828000005
0000033830000006
0000033838000007
0000033908000001
0000033910000002
0000033918000003
0000033920000004
0000033928000005
0000033930000006
0000033938000007
0000033a08000001
0000033a10000002
0000033a18000003
0000033a20000004
0000033a28000005
0000033a30000006
0000033a38000007
0000033b08000001
0000033b10000002
0000033b18000003
0000033b20000004
0000033b28000005
0000033b30000006
0000033b38000007
0000033c08000001
0000033c10000002
0000033c18000003
0000033c20000004
0000033c28000005
0000033c30000006
0000033c38000007
0000033d08000001
0000033d10000002
0000033d18000003
0000033d20000004
0000033d28000005
0000033d30000006
0000033d38000007
0000033e08000001
0000033e10000002
0000033e18000003
0000033e20000004
0000033e28000005
0000033e30000006
0000033e38000007
0000033f08000001
0000033f10000002
0000033f18000003
0000033f20000004
0000033f28000005
0000033f30000006
0000033f38000007
0000034008000001
0000034010000002
0000034018000003
0000034020000004
0000034028000005
0000034030000006
0000034038000007
0000034108000001
0000034110000002
0000034118000003
0000034120000004
0000034128000005
0000034130000006
0000034138000007
0000034208000001
0000034210000002
0000034218000003
0000034220000004
0000034228000005
0000034230000006
0000034238000007
0000034308000001
0000034310000002
0000034318000003
0000034320000004
0000034328000005
0000034330000006
0000034338000007
0000034408000001
0000034410000002
0000034418000003
0000034420000004
0000034428000005
0000034430000006
0000034438000007
0000034508000001
0000034510000002
0000034518000003
0000034520000004
0000034528000005
0000034530000006
0000034538000007
0000034608000001
0000034610000002
0000034618000003
0000034620000004
0000034628000005
0000034630000006
0000034638000007
0000034708000001
0000034710000002
0000034718000003
0000034720000004
0000034728000005
0000034730000006
0000034738000007
0000034881800008
0000034810000002
0000034818000003
0000034820000004
0000034828000005
0000034830000006
0000034838000007
0000034901800008
0000034910000002
0000034918000003
0000034920000004
0000034928000005
0000034930000006
0000034938000007
0000034a01800008
0000034a10000002
0000034a18000003
0000034a20000004
0000034a28000005
0000034a30000006
0000034a38000007
0000034b01800008
0000034b10000002
0000034b18000003
0000034b20000004
0000034b28000005
0000034b30000006
0000034b38000007
0000034c01800008
0000034c10000002
0000034c18000003
0000034c20000004
0000034c28000005
0000034c30000006
0000034c38000007
0000034d01800008
0000034d10000002
0000034d18000003
0000034d20000004
0000034d28000005
0000034d30000006
0000034d38000007
0000034e01800008
0000034e10000002
0000034e18000003
0000034e20000004
0000034e28000005
0000034e30000006
0000034e38000007
0000034f01800008
0000034f10000002
0000034f18000003
0000034f20000004
0000034f28000005
0000034f30000006
0000034f38000007
0000035001800008
0000035010000002
0000035018000003
0000035020000004
0000035028000005
0000035030000006
0000035038000007
0000035101800008
0000035110000002
0000035118000003
0000035120000004
0000035128000005
0000035130000006
0000035138000007
0000035201800008
0000035210000002
0000035218000003
0000035220000004
0000035228000005
0000035230000006
0000035238000007
0000035301800008
0000035310000002
0000035318000003
0000035320000004
0000035328000005
0000035330000006
0000035338000007
0000035401800008
0000035410000002
0000035418000003
0000035420000004
0000035428000005
0000035430000006
0000035438000007
0000035501800008
0000035510000002
0000035518000003
0000035520000004
0000035528000005
0000035530000006
0000035538000007
0000035601800008
0000035610000002
0000035618000003
0000035620000004
0000035628000005
0000035630000006
0000035638000007
0000035701800008
0000035710000002
0000035718000003
0000035720000004
0000035728000005
0000035730000006
0000035738000007
0000035801800008
0000035810000002
0000035818000003
0000035820000004
0000035828000005
0000035830000006
0000035838000007
0000035901800008
0000035910000002
0000035918000003
0000035920000004
0000035928000005
0000035930000006
0000035938000007
0000035a01800008
0000035a10000002
0000035a18000003
0000035a20000004
0000035a28000005
0000035a30000006
0000035a38000007
0000035b01800008
0000035b10000002
0000035b18000003
0000035b20000004
0000035b28000005
0000035b30000006
0000035b38000007
0000035c01800008
0000035c10000002
0000035c18000003
0000035c20000004
0000035c28000005
0000035c30000006
0000035c38000007
0000035d01800008
0000035d10000002
0000035d18000003
0000035d20000004
0000035d28000005
0000035d30000006
0000035d38000007
0000035e01800008
0000035e10000002
0000035e18000003
0000035e20000004
0000035e28000005
0000035e30000006
0000035e38000007
0000035f01800008
0000035f10000002
0000035f18000003
0000035f20000004
0000035f28000005
0000035f30000006
0000035f38000007
0000036001800008
0000036010000002
0000036018000003
0000036020000004
0000036028000005
0000036030000006
0000036038000007
0000036101800008
0000036110000002
0000036118000003
0000036120000004
0000036128000005
0000036130000006
0000036138000007
0000036201800008
0000036210000002
0000036218000003
0000036220000004
0000036228000005
0000036230000006
0000036238000007
0000036301800008
0000036310000002
0000036318000003
0000036320000004
0000036328000005
0000036330000006
0000036338000007
0000036401800008
0000036410000002
0000036418000003
0000036420000004
0000036428000005
0000036430000006
0000036438000007
0000036501800008
0000036510000002
0000036518000003
0000036520000004
0000036528000005
0000036530000006
0000036538000007
0000036601800008
0000036610000002
0000036618000003
0000036620000004
0000036628000005
0000036630000006
0000036638000007
0000036701800008
0000036710000002
0000036718000003
0000036720000004
0000036728000005
0000036730000006
0000036738000007
0000036801800008
0000036810000002
0000036818000003
0000036820000004
0000036828000005
0000036830000006
0000036838000007
0000036901800008
0000036910000002
0000036918000003
0000036920000004
0000036928000005
0000036930000006
0000036938000007
0000036a01800008
0000036a10000002
0000036a18000003
0000036a20000004
0000036a28000005
0000036a30000006
0000036a38000007
0000036b01800008
0000036b10000002
0000036b18000003
0000036b20000004
0000036b28000005
0000036b30000006
0000036b38000007
0000036c01800008
0000036c10000002
0000036c18000003
0000036c20000004
0000036c28000005
0000036c30000006
0000036c38000007
0000036d01800008
0000036d10000002
0000036d18000003
0000036d20000004
0000036d28000005
0000036d30000006
0000036d38000007
0000036e01800008
0000036e10000002
0000036e18000003
0000036e20000004
0000036e28000005
0000036e30000006
0000036e38000007
0000036f01800008
0000036f10000002
0000036f18000003
0000036f20000004
0000036f28000005
0000036f30000006
0000036f38000007
0000037001800008
0000037089800009
0000037018000003
0000037020000004
0000037028000005
0000037030000006
0000037038000007
0000037101800008
0000037109800009
0000037118000003
0000037120000004
0000037128000005
0000037130000006
0000037138000007
0000037201800008
0000037209800009
0000037218000003
0000037220000004
0000037228000005
0000037230000006
0000037238000007
0000037301800008
0000037309800009
0000037318000003
0000037320000004
0000037328000005
0000037330000006
0000037338000007
0000037401800008
0000037409800009
0000037418000003
0000037420000004
0000037428000005
0000037430000006
0000037438000007
0000037501800008
0000037509800009
0000037518000003
0000037520000004
0000037528000005
0000037530000006
0000037538000007
0000037601800008
0000037609800009
0000037618000003
0000037620000004
0000037628000005
0000037630000006
0000037638000007
0000037701800008
0000037709800009
0000037718000003
0000037720000004
0000037728000005
0000037730000006
0000037738000007
0000037801800008
0000037809800009
0000037818000003
0000037820000004
0000037828000005
0000037830000006
0000037838000007
0000037901800008
0000037909800009
0000037918000003
0000037920000004
0000037928000005
0000037930000006
0000037938000007
0000037a01800008
0000037a09800009
0000037a18000003
0000037a20000004
0000037a28000005
0000037a30000006
0000037a38000007
0000037b01800008
0000037b09800009
0000037b18000003
0000037b20000004
0000037b28000005
0000037b30000006
0000037b38000007
0000037c01800008
0000037c09800009
0000037c18000003
0000037c20000004
0000037c28000005
0000037c30000006
0000037c38000007
0000037d01800008
0000037d09800009
0000037d18000003
0000037d20000004
0000037d28000005
0000037d30000006
0000037d38000007
0000037e01800008
0000037e09800009
0000037e18000003
0000037e20000004
0000037e28000005
0000037e30000006
0000037e38000007
0000037f01800008
0000037f09800009
0000037f18000003
0000037f20000004
0000037f28000005
0000037f30000006
0000037f38000007
0000038001800008
0000038009800009
0000038018000003
0000038020000004
0000038028000005
0000038030000006
0000038038000007
0000038101800008
0000038109800009
0000038118000003
0000038120000004
0000038128000005
0000038130000006
0000038138000007
0000038201800008
0000038209800009
0000038218000003
0000038220000004
0000038228000005
0000038230000006
0000038238000007
0000038301800008
0000038309800009
0000038318000003
0000038320000004
0000038328000005
0000038330000006
0000038338000007
0000038401800008
0000038409800009
0000038418000003
0000038420000004
0000038428000005
0000038430000006
0000038438000007
0000038501800008
0000038509800009
0000038518000003
0000038520000004
0000038528000005
0000038530000006
0000038538000007
0000038601800008
0000038609800009
0000038618000003
0000038620000004
0000038628000005
0000038630000006
0000038638000007
0000038701800008
0000038709800009
0000038718000003
0000038720000004
0000038728000005
0000038730000006
0000038738000007
0000038801800008
0000038809800009
0000038818000003
0000038820000004
0000038828000005
0000038830000006
0000038838000007
0000038901800008
0000038909800009
0000038918000003
0000038920000004
0000038928000005
0000038930000006
0000038938000007
0000038a01800008
0000038a09800009
0000038a18000003
0000038a20000004
0000038a28000005
0000038a30000006
0000038a38000007
0000038b01800008
0000038b09800009
0000038b18000003
0000038b20000004
0000038b28000005
0000038b30000006
0000038b38000007
0000038c01800008
0000038c09800009
0000038c18000003
0000038c20000004
0000038c28000005
0000038c30000006
0000038c38000007
0000038d01800008
0000038d09800009
0000038d18000003
0000038d20000004
0000038d28000005
0000038d30000006
0000038d38000007
0000038e01800008
0000038e09800009
0000038e18000003
0000038e20000004
0000038e28000005
0000038e30000006
0000038e38000007
0000038f01800008
0000038f09800009
0000038f18000003
0000038f20000004
0000038f28000005
0000038f30000006
0000038f38000007
0000039001800008
0000039009800009
0000039018000003
0000039020000004
0000039028000005
0000039030000006
0000039038000007
0000039101800008
0000039109800009
0000039118000003
0000039120000004
0000039128000005
0000039130000006
0000039138000007
0000039201800008
0000039209800009
0000039218000003
0000039220000004
0000039228000005
0000039230000006
0000039238000007
0000039301800008
0000039309800009
0000039318000003
0000039320000004
0000039328000005
0000039330000006
0000039338000007
0000039401800008
0000039409800009
0000039418000003
0000039420000004
0000039428000005
0000039430000006
0000039438000007
0000039501800008
0000039509800009
0000039518000003
0000039520000004
0000039528000005
0000039530000006
0000039538000007
0000039601800008
0000039609800009
0000039618000003
0000039620000004
0000039628000005
0000039630000006
0000039638000007
0000039701800008
0000039709800009
0000039718000003
0000039720000004
0000039728000005
0000039730000006
0000039738000007
0000039801800008
0000039809800009
000003989180000a
0000039820000004
0000039828000005
0000039830000006
0000039838000007
0000039901800008
0000039909800009
000003991180000a
0000039920000004
0000039928000005
0000039930000006
0000039938000007
0000039a01800008
0000039a09800009
0000039a1180000a
0000039a20000004
0000039a28000005
0000039a30000006
0000039a38000007
0000039b01800008
0000039b09800009
0000039b1180000a
0000039b20000004
0000039b28000005
0000039b30000006
0000039b38000007
0000039c01800008
0000039c09800009
0000039c1180000a
0000039c20000004
0000039c28000005
0000039c30000006
0000039c38000007
0000039d01800008
0000039d09800009
0000039d1180000a
0000039d20000004
0000039d28000005
0000039d30000006
0000039d38000007
0000039e01800008
0000039e09800009
0000039e1180000a
0000039e20000004
0000039e28000005
0000039e30000006
0000039e38000007
0000039f01800008
0000039f09800009
0000039f1180000a
0000039f20000004
0000039f28000005
0000039f30000006
0000039f38000007
000003a001800008
000003a009800009
000003a01180000a
000003a020000004
000003a028000005
000003a030000006
000003a038000007
000003a101800008
000003a109800009
000003a11180000a
000003a120000004
000003a128000005
000003a130000006
000003a138000007
000003a201800008
000003a209800009
000003a21180000a
000003a220000004
000003a228000005
000003a230000006
000003a238000007
000003a301800008
000003a309800009
000003a31180000a
000003a320000004
000003a328000005
000003a330000006
000003a338000007
000003a401800008
000003a409800009
000003a41180000a
000003a420000004
000003a428000005
000003a430000006
000003a438000007
000003a501800008
000003a509800009
000003a51180000a
000003a520000004
000003a528000005
000003a530000006
000003a538000007
000003a601800008
000003a609800009
000003a61180000a
000003a620000004
000003a628000005
000003a630000006
000003a638000007
000003a701800008
000003a709800009
000003a71180000a
000003a720000004
000003a728000005
000003a730000006
000003a738000007
000003a801800008
000003a809800009
000003a81180000a
000003a820000004
000003a828000005
000003a830000006
000003a838000007
000003a901800008
000003a909800009
000003a91180000a
000003a920000004
000003a928000005
000003a930000006
000003a938000007
000003aa01800008
000003aa09800009
000003aa1180000a
000003aa20000004
000003aa28000005
000003aa30000006
000003aa38000007
000003ab01800008
000003ab09800009
000003ab1180000a
000003ab20000004
000003ab28000005
000003ab30000006
000003ab38000007
000003ac01800008
000003ac09800009
000003ac1180000a
000003ac20000004
000003ac28000005
000003ac30000006
000003ac38000007
000003ad01800008
000003ad09800009
000003ad1180000a
000003ad20000004
000003ad28000005
000003ad30000006
000003ad38000007
000003ae01800008
000003ae09800009
000003ae1180000a
000003ae20000004
000003ae28000005
000003ae30000006
000003ae38000007
000003af01800008
000003af09800009
000003af1180000a
000003af20000004
000003af28000005
000003af30000006
000003af38000007
000003b001800008
000003b009800009
000003b01180000a
000003b020000004
000003b028000005
000003b030000006
000003b038000007
000003b101800008
000003b109800009
000003b11180000a
000003b120000004
000003b128000005
000003b130000006
000003b138000007
000003b201800008
000003b209800009
000003b21180000a
000003b220000004
000003b228000005
000003b230000006
000003b238000007
000003b301800008
000003b309800009
000003b31180000a
000003b320000004
000003b328000005
000003b330000006
000003b338000007
000003b401800008
000003b409800009
000003b41180000a
000003b420000004
000003b428000005
000003b430000006
000003b438000007
000003b501800008
000003b509800009
000003b51180000a
000003b520000004
000003b528000005
000003b530000006
000003b538000007
000003b601800008
000003b609800009
000003b61180000a
000003b620000004
000003b628000005
000003b630000006
000003b638000007
000003b701800008
000003b709800009
000003b71180000a
000003b720000004
000003b728000005
000003b730000006
000003b738000007
000003b801800008
000003b809800009
000003b81180000a
000003b820000004
000003b828000005
000003b830000006
000003b838000007
000003b901800008
000003b909800009
000003b91180000a
000003b920000004
000003b928000005
000003b930000006
000003b938000007
000003ba01800008
000003ba09800009
000003ba1180000a
000003ba20000004
000003ba28000005
000003ba30000006
000003ba38000007
000003bb01800008
000003bb09800009
000003bb1180000a
000003bb20000004
000003bb28000005
000003bb30000006
000003bb38000007
000003bc01800008
000003bc09800009
000003bc1180000a
000003bc20000004
000003bc28000005
000003bc30000006
000003bc38000007
000003bd01800008
000003bd09800009
000003bd1180000a
000003bd20000004
000003bd28000005
000003bd30000006
000003bd38000007
000003be01800008
000003be09800009
000003be1180000a
000003be20000004
000003be28000005
000003be30000006
000003be38000007
000003bf01800008
000003bf09800009
000003bf1180000a
000003bf20000004
000003bf28000005
000003bf30000006
000003bf38000007
000003c080000028
000003c088000029
000003c09000002a
000003c09800002b
000003c100000028
000003c108000029
000003c11000002a
000003c11800002b
000003c200000028
000003c208000029
000003c21000002a
000003c21800002b
000003c300000028
000003c308000029
000003c31000002a
000003c31800002b
000003c400000028
000003c408000029
000003c41000002a
000003c41800002b
000003c500000028
000003c508000029
000003c51000002a
000003c51800002b
000003c600000028
000003c608000029
000003c61000002a
000003c61800002b
000003c700000028
000003c708000029
000003c71000002a
000003c71800002b
000003c800000028
000003c808000029
000003c81000002a
000003c81800002b
000003c900000028
000003c908000029
000003c91000002a
000003c91800002b
000003ca00000028
000003ca08000029
000003ca1000002a
000003ca1800002b
000003cb00000028
000003cb08000029
000003cb1000002a
000003cb1800002b
000003cc00000028
000003cc08000029
000003cc1000002a
000003cc1800002b
000003cd00000028
000003cd08000029
000003cd1000002a
000003cd1800002b
000003ce00000028
000003ce08000029
000003ce1000002a
000003ce1800002b
000003cf00000028
000003cf08000029
000003cf1000002a
000003cf1800002b
000003d000000028
000003d008000029
000003d01000002a
000003d01800002b
000003d100000028
000003d108000029
000003d11000002a
000003d11800002b
000003d200000028
000003d208000029
000003d21000002a
000003d21800002b
000003d300000028
000003d308000029
000003d31000002a
000003d31800002b
000003d400000028
000003d408000029
000003d41000002a
000003d41800002b
000003d500000028
000003d508000029
000003d51000002a
000003d51800002b
000003d600000028
000003d608000029
000003d61000002a
000003d61800002b
000003d700000028
000003d708000029
000003d71000002a
000003d71800002b
000003d800000028
000003d808000029
000003d81000002a
000003d81800002b
000003d900000028
000003d908000029
000003d91000002a
000003d91800002b
000003da00000028
000003da08000029
000003da1000002a
000003da1800002b
000003db00000028
000003db08000029
000003db1000002a
000003db1800002b
000003dc00000028
000003dc08000029
000003dc1000002a
000003dc1800002b
000003dd00000028
000003dd08000029
000003dd1000002a
000003dd1800002b
000003de00000028
000003de08000029
000003de1000002a
000003de1800002b
000003df00000028
000003df08000029
000003df1000002a
000003df1800002b
000003e000000028
000003e008000029
000003e01000002a
000003e01800002b
000003e100000028
000003e108000029
000003e11000002a
000003e11800002b
000003e200000028
000003e208000029
000003e21000002a
000003e21800002b
000003e300000028
000003e308000029
000003e31000002a
000003e31800002b
000003e400000028
000003e408000029
000003e41000002a
000003e41800002b
000003e500000028
000003e508000029
000003e51000002a
000003e51800002b
000003e600000028
000003e608000029
000003e61000002a
000003e61800002b
000003e700000028
000003e708000029
000003e71000002a
000003e71800002b
000003e808000029
000003e81000002a
000003e81800002b
000003e8a000002c
000003e908000029
000003e91000002a
000003e91800002b
000003e92000002c
000003ea08000029
000003ea1000002a
000003ea1800002b
000003ea2000002c
000003eb08000029
000003eb1000002a
000003eb1800002b
000003eb2000002c
000003ec08000029
000003ec1000002a
000003ec1800002b
000003ec2000002c
000003ed08000029
000003ed1000002a
000003ed1800002b
000003ed2000002c
000003ee08000029
000003ee1000002a
000003ee1800002b
000003ee2000002c
000003ef08000029
000003ef1000002a
000003ef1800002b
000003ef2000002c
000003f008000029
000003f01000002a
000003f01800002b
000003f02000002c
000003f108000029
000003f11000002a
000003f11800002b
000003f12000002c
000003f208000029
000003f21000002a
000003f21800002b
000003f22000002c
000003f308000029
000003f31000002a
000003f31800002b
000003f32000002c
000003f408000029
000003f41000002a
000003f41800002b
000003f42000002c
000003f508000029
000003f51000002a
000003f51800002b
000003f52000002c
000003f608000029
000003f61000002a
000003f61800002b
000003f62000002c
000003f708000029
000003f71000002a
000003f71800002b
000003f72000002c
000003f808000029
000003f81000002a
000003f81800002b
000003f82000002c
000003f908000029
000003f91000002a
000003f91800002b
000003f92000002c
000003fa08000029
000003fa1000002a
000003fa1800002b
000003fa2000002c
000003fb08000029
000003fb1000002a
000003fb1800002b
000003fb2000002c
000003fc08000029
000003fc1000002a
000003fc1800002b
000003fc2000002c
000003fd08000029
000003fd1000002a
000003fd1800002b
000003fd2000002c
000003fe08000029
000003fe1000002a
000003fe1800002b
000003fe2000002c
000003ff08000029
000003ff1000002a
000003ff1800002b
000003ff2000002c
0000040008000029
000004001000002a
000004001800002b
000004002000002c
0000040108000029
000004011000002a
000004011800002b
000004012000002c
0000040208000029
000004021000002a
000004021800002b
000004022000002c
0000040308000029
000004031000002a
000004031800002b
000004032000002c
0000040408000029
000004041000002a
000004041800002b
000004042000002c
0000040508000029
000004051000002a
000004051800002b
000004052000002c
0000040608000029
000004061000002a
000004061800002b
000004062000002c
0000040708000029
000004071000002a
000004071800002b
000004072000002c
0000040808000029
000004081000002a
000004081800002b
000004082000002c
0000040908000029
000004091000002a
000004091800002b
000004092000002c
0000040a08000029
0000040a1000002a
0000040a1800002b
0000040a2000002c
0000040b08000029
0000040b1000002a
0000040b1800002b
0000040b2000002c
0000040c08000029
0000040c1000002a
0000040c1800002b
0000040c2000002c
0000040d08000029
0000040d1000002a
0000040d1800002b
0000040d2000002c
0000040e08000029
0000040e1000002a
0000040e1800002b
0000040e2000002c
0000040f08000029
0000040f1000002a
0000040f1800002b
0000040f2000002c
000004101000002a
000004101800002b
000004102000002c
00000410a800002d
000004111000002a
000004111800002b
000004112000002c
000004112800002d
000004121000002a
000004121800002b
000004122000002c
000004122800002d
000004131000002a
000004131800002b
000004132000002c
000004132800002d
000004141000002a
000004141800002b
000004142000002c
000004142800002d
000004151000002a
000004151800002b
000004152000002c
000004152800002d
000004161000002a
000004161800002b
000004162000002c
000004162800002d
000004171000002a
000004171800002b
000004172000002c
000004172800002d
000004181000002a
000004181800002b
000004182000002c
000004182800002d
000004191000002a
000004191800002b
000004192000002c
000004192800002d
0000041a1000002a
0000041a1800002b
0000041a2000002c
0000041a2800002d
0000041b1000002a
0000041b1800002b
0000041b2000002c
0000041b2800002d
0000041c1000002a
0000041c1800002b
0000041c2000002c
0000041c2800002d
0000041d1000002a
0000041d1800002b
0000041d2000002c
0000041d2800002d
0000041e1000002a
0000041e1800002b
0000041e2000002c
0000041e2800002d
0000041f1000002a
0000041f1800002b
0000041f2000002c
0000041f2800002d
000004201000002a
000004201800002b
000004202000002c
000004202800002d
000004211000002a
000004211800002b
000004212000002c
000004212800002d
000004221000002a
000004221800002b
000004222000002c
000004222800002d
000004231000002a
000004231800002b
000004232000002c
000004232800002d
000004241000002a
000004241800002b
000004242000002c
000004242800002d
000004251000002a
000004251800002b
000004252000002c
000004252800002d
000004261000002a
000004261800002b
000004262000002c
000004262800002d
000004271000002a
000004271800002b
000004272000002c
000004272800002d
000004281000002a
000004281800002b
000004282000002c
000004282800002d
000004291000002a
000004291800002b
000004292000002c
000004292800002d
0000042a1000002a
0000042a1800002b
0000042a2000002c
0000042a2800002d
0000042b1000002a
0000042b1800002b
0000042b2000002c
0000042b2800002d
0000042c1000002a
0000042c1800002b
0000042c2000002c
0000042c2800002d
0000042d1000002a
0000042d1800002b
0000042d2000002c
0000042d2800002d
0000042e1000002a
0000042e1800002b
0000042e2000002c
0000042e2800002d
0000042f1000002a
0000042f1800002b
0000042f2000002c
0000042f2800002d
000004301000002a
000004301800002b
000004302000002c
000004302800002d
000004311000002a
000004311800002b
000004312000002c
000004312800002d
000004321000002a
000004321800002b
000004322000002c
000004322800002d
000004331000002a
000004331800002b
000004332000002c
000004332800002d
000004341000002a
000004341800002b
000004342000002c
000004342800002d
000004351000002a
000004351800002b
000004352000002c
000004352800002d
000004361000002a
000004361800002b
000004362000002c
000004362800002d
000004371000002a
000004371800002b
000004372000002c
000004372800002d
000004381800002b
000004382000002c
000004382800002d
00000438b000002e
000004391800002b
000004392000002c
000004392800002d
000004393000002e
0000043a1800002b
0000043a2000002c
0000043a2800002d
0000043a3000002e
0000043b1800002b
0000043b2000002c
0000043b2800002d
0000043b3000002e
0000043c1800002b
0000043c2000002c
0000043c2800002d
0000043c3000002e
0000043d1800002b
0000043d2000002c
0000043d2800002d
0000043d3000002e
0000043e1800002b
0000043e2000002c
0000043e2800002d
0000043e3000002e
0000043f1800002b
0000043f2000002c
0000043f2800002d
0000043f3000002e
000004401800002b
000004402000002c
000004402800002d
000004403000002e
000004411800002b
000004412000002c
000004412800002d
000004413000002e
000004421800002b
000004422000002c
000004422800002d
000004423000002e
000004431800002b
000004432000002c
000004432800002d
000004433000002e
000004441800002b
000004442000002c
000004442800002d
000004443000002e
000004451800002b
000004452000002c
000004452800002d
000004453000002e
000004461800002b
000004462000002c
000004462800002d
000004463000002e
000004471800002b
000004472000002c
000004472800002d
000004473000002e
000004481800002b
000004482000002c
000004482800002d
000004483000002e
000004491800002b
000004492000002c
000004492800002d
000004493000002e
0000044a1800002b
0000044a2000002c
0000044a2800002d
0000044a3000002e
0000044b1800002b
0000044b2000002c
0000044b2800002d
0000044b3000002e
0000044c1800002b
0000044c2000002c
0000044c2800002d
0000044c3000002e
0000044d1800002b
0000044d2000002c
0000044d2800002d
0000044d3000002e
0000044e1800002b
0000044e2000002c
0000044e2800002d
0000044e3000002e
0000044f1800002b
0000044f2000002c
0000044f2800002d
0000044f3000002e
000004501800002b
000004502000002c
000004502800002d
000004503000002e
000004511800002b
000004512000002c
000004512800002d
000004513000002e
000004521800002b
000004522000002c
000004522800002d
000004523000002e
000004531800002b
000004532000002c
000004532800002d
000004533000002e
000004541800002b
000004542000002c
000004542800002d
000004543000002e
000004551800002b
000004552000002c
000004552800002d
000004553000002e
000004561800002b
000004562000002c
000004562800002d
000004563000002e
000004571800002b
000004572000002c
000004572800002d
000004573000002e
000004581800002b
000004582000002c
000004582800002d
000004583000002e
000004591800002b
000004592000002c
000004592800002d
000004593000002e
0000045a1800002b
0000045a2000002c
0000045a2800002d
0000045a3000002e
0000045b1800002b
0000045b2000002c
0000045b2800002d
0000045b3000002e
0000045c1800002b
0000045c2000002c
0000045c2800002d
0000045c3000002e
0000045d1800002b
0000045d2000002c
0000045d2800002d
0000045d3000002e
0000045e1800002b
0000045e2000002c
0000045e2800002d
0000045e3000002e
0000045f1800002b
0000045f2000002c
0000045f2800002d
0000045f3000002e
000004602000002c
000004602800002d
000004603000002e
00000460b800002f
000004612000002c
000004612800002d
000004613000002e
000004613800002f
000004622000002c
000004622800002d
000004623000002e
000004623800002f
000004632000002c
000004632800002d
000004633000002e
000004633800002f
000004642000002c
000004642800002d
000004643000002e
000004643800002f
000004652000002c
000004652800002d
000004653000002e
000004653800002f
000004662000002c
000004662800002d
000004663000002e
000004663800002f
000004672000002c
000004672800002d
000004673000002e
000004673800002f
000004682000002c
000004682800002d
000004683000002e
000004683800002f
000004692000002c
000004692800002d
000004693000002e
000004693800002f
0000046a2000002c
0000046a2800002d
0000046a3000002e
0000046a3800002f
0000046b2000002c
0000046b2800002d
0000046b3000002e
0000046b3800002f
0000046c2000002c
0000046c2800002d
0000046c3000002e
0000046c3800002f
0000046d2000002c
0000046d2800002d
0000046d3000002e
0000046d3800002f
0000046e2000002c
0000046e2800002d
0000046e3000002e
0000046e3800002f
0000046f2000002c
0000046f2800002d
0000046f3000002e
0000046f3800002f
000004702000002c
000004702800002d
000004703000002e
000004703800002f
000004712000002c
000004712800002d
000004713000002e
000004713800002f
000004722000002c
000004722800002d
000004723000002e
000004723800002f
000004732000002c
000004732800002d
000004733000002e
000004733800002f
000004742000002c
000004742800002d
000004743000002e
000004743800002f
000004752000002c
000004752800002d
000004753000002e
000004753800002f
000004762000002c
000004762800002d
000004763000002e
000004763800002f
000004772000002c
000004772800002d
000004773000002e
000004773800002f
000004782000002c
000004782800002d
000004783000002e
000004783800002f
000004792000002c
000004792800002d
000004793000002e
000004793800002f
0000047a2000002c
0000047a2800002d
0000047a3000002e
0000047a3800002f
0000047b2000002c
0000047b2800002d
0000047b3000002e
0000047b3800002f
0000047c2000002c
0000047c2800002d
0000047c3000002e
0000047c3800002f
0000047d2000002c
0000047d2800002d
0000047d3000002e
0000047d3800002f
0000047e2000002c
0000047e2800002d
0000047e3000002e
0000047e3800002f
0000047f2000002c
0000047f2800002d
0000047f3000002e
0000047f3800002f
000004802000002c
000004802800002d
000004803000002e
000004803800002f
000004812000002c
000004812800002d
000004813000002e
000004813800002f
000004822000002c
000004822800002d
000004823000002e
000004823800002f
000004832000002c
000004832800002d
000004833000002e
000004833800002f
000004842000002c
000004842800002d
000004843000002e
000004843800002f
000004852000002c
000004852800002d
000004853000002e
000004853800002f
000004862000002c
000004862800002d
000004863000002e
000004863800002f
000004872000002c
000004872800002d
000004873000002e
000004873800002f
