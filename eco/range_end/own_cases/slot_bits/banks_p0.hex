00000f000000052a
0000000080200000
0000000088200001
0000000090300002
0000000098300003
0000000182200008
000000018a200009
000000019230000a
000000019a30000b
00000001a8800005
00000001b0900006
00000001b8900007
0000000284200010
000000028c200011
0000000294300012
000000029c300013
00000002aa80000d
00000002b290000e
00000002ba90000f
0000002880200000
0000002888200001
0000002890300002
0000002898300003
00000028a0400004
0000002982200008
000000298a200009
000000299230000a
000000299a30000b
00000029a240000c
00000029b0900006
00000029b8900007
0000002a84200010
0000002a8c200011
0000002a94300012
0000002a9c300013
0000002aa4400014
0000002ab290000e
0000002aba90000f
0000005080200000
0000005088200001
0000005090300002
0000005098300003
00000050a0400004
00000050a8400005
0000005182200008
000000518a200009
000000519230000a
000000519a30000b
00000051a240000c
00000051aa40000d
00000051b8900007
0000005284200010
000000528c200011
0000005294300012
000000529c300013
00000052a4400014
00000052ac400015
00000052ba90000f
0000007880200000
0000007888200001
0000007890300002
0000007898300003
00000078a0400004
00000078a8400005
00000078b0500006
0000007982200008
000000798a200009
000000799230000a
000000799a30000b
00000079a240000c
00000079aa40000d
00000079b250000e
0000007a84200010
0000007a8c200011
0000007a94300012
0000007a9c300013
0000007aa4400014
0000007aac400015
0000007ab4500016
000000a088200001
000000a090300002
000000a098300003
000000a0a0400004
000000a0a8400005
000000a0b0500006
000000a0b8500007
000000a18a200009
000000a19230000a
000000a19a30000b
000000a1a240000c
000000a1aa40000d
000000a1b250000e
000000a1ba50000f
000000a28c200011
000000a294300012
000000a29c300013
000000a2a4400014
000000a2ac400015
000000a2b4500016
000000a2bc500017
000000c881e00008
000000c890300002
000000c898300003
000000c8a0400004
000000c8a8400005
000000c8b0500006
000000c8b8500007
000000c983e00010
000000c99230000a
000000c99a30000b
000000c9a240000c
000000c9aa40000d
000000c9b250000e
000000c9ba50000f
000000ca85e00018
000000ca94300012
000000ca9c300013
000000caa4400014
000000caac400015
000000cab4500016
000000cabc500017
000000f081e00008
000000f089e00009
000000f098300003
000000f0a0400004
000000f0a8400005
000000f0b0500006
000000f0b8500007
000000f183e00010
000000f18be00011
000000f19a30000b
000000f1a240000c
000000f1aa40000d
000000f1b250000e
000000f1ba50000f
000000f285e00018
000000f28de00019
000000f29c300013
000000f2a4400014
000000f2ac400015
000000f2b4500016
000000f2bc500017
0000011881e00008
0000011889e00009
0000011891f0000a
00000118a0400004
00000118a8400005
00000118b0500006
00000118b8500007
0000011983e00010
000001198be00011
0000011993f00012
00000119a240000c
00000119aa40000d
00000119b250000e
00000119ba50000f
0000011a85e00018
0000011a8de00019
0000011a95f0001a
0000011aa4400014
0000011aac400015
0000011ab4500016
0000011abc500017
0000014081e00008
0000014089e00009
0000014091f0000a
0000014099f0000b
00000140a8400005
00000140b0500006
00000140b8500007
0000014183e00010
000001418be00011
0000014193f00012
000001419bf00013
00000141aa40000d
00000141b250000e
00000141ba50000f
0000014285e00018
000001428de00019
0000014295f0001a
000001429df0001b
00000142ac400015
00000142b4500016
00000142bc500017
0000016881e00008
0000016889e00009
0000016891f0000a
0000016899f0000b
00000168a200000c
00000168b0500006
00000168b8500007
0000016983e00010
000001698be00011
0000016993f00012
000001699bf00013
00000169a4000014
00000169b250000e
00000169ba50000f
0000016a85e00018
0000016a8de00019
0000016a95f0001a
0000016a9df0001b
0000016ab4500016
0000016abc500017
0000019081e00008
0000019089e00009
0000019091f0000a
0000019099f0000b
00000190a200000c
00000190aa00000d
00000190b8500007
0000019183e00010
000001918be00011
0000019193f00012
000001919bf00013
00000191a4000014
00000191ac000015
00000191ba50000f
0000019285e00018
000001928de00019
0000019295f0001a
000001929df0001b
00000192bc500017
000001b881e00008
000001b889e00009
000001b891f0000a
000001b899f0000b
000001b8a200000c
000001b8aa00000d
000001b8b210000e
000001b983e00010
000001b98be00011
000001b993f00012
000001b99bf00013
000001b9a4000014
000001b9ac000015
000001b9b4100016
000001ba85e00018
000001ba8de00019
000001ba95f0001a
000001ba9df0001b
000001e089e00009
000001e091f0000a
000001e099f0000b
000001e0a200000c
000001e0aa00000d
000001e0b210000e
000001e0ba10000f
000001e18be00011
000001e193f00012
000001e19bf00013
000001e1a4000014
000001e1ac000015
000001e1b4100016
000001e1bc100017
000001e28de00019
000001e295f0001a
000001e29df0001b
0000020883a00010
0000020891f0000a
0000020899f0000b
00000208a200000c
00000208aa00000d
00000208b210000e
00000208ba10000f
0000020985a00018
0000020993f00012
000002099bf00013
00000209a4000014
00000209ac000015
00000209b4100016
00000209bc100017
0000020a95f0001a
0000020a9df0001b
0000023083a00010
000002308ba00011
0000023099f0000b
00000230a200000c
00000230aa00000d
00000230b210000e
00000230ba10000f
0000023185a00018
000002318da00019
000002319bf00013
00000231a4000014
00000231ac000015
00000231b4100016
00000231bc100017
000002329df0001b
0000025883a00010
000002588ba00011
0000025893b00012
00000258a200000c
00000258aa00000d
00000258b210000e
00000258ba10000f
0000025985a00018
000002598da00019
0000025995b0001a
00000259a4000014
00000259ac000015
00000259b4100016
00000259bc100017
0000028083a00010
000002808ba00011
0000028093b00012
000002809bb00013
00000280aa00000d
00000280b210000e
00000280ba10000f
0000028185a00018
000002818da00019
0000028195b0001a
000002819db0001b
00000281ac000015
00000281b4100016
00000281bc100017
000002a883a00010
000002a88ba00011
000002a893b00012
000002a89bb00013
000002a8a3c00014
000002a8b210000e
000002a8ba10000f
000002a985a00018
000002a98da00019
000002a995b0001a
000002a99db0001b
000002a9a5c0001c
000002a9b4100016
000002a9bc100017
000002d083a00010
000002d08ba00011
000002d093b00012
000002d09bb00013
000002d0a3c00014
000002d0abc00015
000002d0ba10000f
000002d185a00018
000002d18da00019
000002d195b0001a
000002d19db0001b
000002d1a5c0001c
000002d1adc0001d
000002d1bc100017
000002f883a00010
000002f88ba00011
000002f893b00012
000002f89bb00013
000002f8a3c00014
000002f8abc00015
000002f8b3d00016
000002f985a00018
000002f98da00019
000002f995b0001a
000002f99db0001b
000002f9a5c0001c
000002f9adc0001d
000002f9b5d0001e
000003208ba00011
0000032093b00012
000003209bb00013
00000320a3c00014
00000320abc00015
00000320b3d00016
00000320bbd00017
000003218da00019
0000032195b0001a
000003219db0001b
00000321a5c0001c
00000321adc0001d
00000321b5d0001e
00000321bdd0001f
0000034885600018
0000034893b00012
000003489bb00013
00000348a3c00014
00000348abc00015
00000348b3d00016
00000348bbd00017
0000034987600020
0000034995b0001a
000003499db0001b
00000349a5c0001c
00000349adc0001d
00000349b5d0001e
00000349bdd0001f
0000037085600018
000003708d600019
000003709bb00013
00000370a3c00014
00000370abc00015
00000370b3d00016
00000370bbd00017
0000037187600020
000003718f600021
000003719db0001b
00000371a5c0001c
00000371adc0001d
00000371b5d0001e
00000371bdd0001f
0000039885600018
000003988d600019
000003989570001a
00000398a3c00014
00000398abc00015
00000398b3d00016
00000398bbd00017
0000039987600020
000003998f600021
0000039997700022
00000399a5c0001c
00000399adc0001d
00000399b5d0001e
00000399bdd0001f
000003c085600018
000003c08d600019
000003c09570001a
000003c09d70001b
000003c0abc00015
000003c0b3d00016
000003c0bbd00017
000003c187600020
000003c18f600021
000003c197700022
000003c19f700023
000003c1adc0001d
000003c1b5d0001e
000003c1bdd0001f
000003e885600018
000003e88d600019
000003e89570001a
000003e89d70001b
000003e8a580001c
000003e8b3d00016
000003e8bbd00017
000003e987600020
000003e98f600021
000003e997700022
000003e99f700023
000003e9b5d0001e
000003e9bdd0001f
0000041085600018
000004108d600019
000004109570001a
000004109d70001b
000004102580001c
00000410ad80001d
00000410bbd00017
0000041187600020
000004118f600021
0000041197700022
000004119f700023
00000411bdd0001f
0000043885600018
000004388d600019
000004389570001a
000004389d70001b
000004382580001c
000004382d80001d
00000438b590001e
0000043987600020
000004398f600021
0000043997700022
000004399f700023
000004608d600019
000004609570001a
000004609d70001b
000004602580001c
000004602d80001d
000004603590001e
00000460bd90001f
000004618f600021
0000046197700022
000004619f700023
0000048887200020
000004889570001a
000004889d70001b
000004882580001c
000004882d80001d
000004883590001e
000004883d90001f
0000048997700022
000004899f700023
000004b007200020
000004b08f200021
000004b09d70001b
000004b02580001c
000004b02d80001d
000004b03590001e
000004b03d90001f
000004b19f700023
000004d807200020
000004d80f200021
000004d897300022
000004d82580001c
000004d82d80001d
000004d83590001e
000004d83d90001f
0000050007200020
000005000f200021
0000050017300022
000005009f300023
000005002d80001d
000005003590001e
000005003d90001f
0000052807200020
000005280f200021
0000052817300022
000005281f300023
00000528a7400024
000005283590001e
000005283d90001f
0000055007200020
000005500f200021
0000055017300022
000005501f300023
0000055027400024
00000550af400025
000005503d90001f
0000057807200020
000005780f200021
0000057817300022
000005781f300023
0000057827400024
000005782f400025
00000578b7500026
000005a00f200021
000005a017300022
000005a01f300023
000005a027400024
000005a02f400025
000005a037500026
000005a0bf500027
000005c881600028
000005c817300022
000005c81f300023
000005c827400024
000005c82f400025
000005c837500026
000005c83f500027
000005f001600028
000005f089600029
000005f01f300023
000005f027400024
000005f02f400025
000005f037500026
000005f03f500027
0000061801600028
0000061809600029
000006189170002a
0000061827400024
000006182f400025
0000061837500026
000006183f500027
0000064001600028
0000064009600029
000006401170002a
000006409970002b
000006402f400025
0000064037500026
000006403f500027
0000066801600028
0000066809600029
000006681170002a
000006681970002b
0000066837500026
000006683f500027
0000069001600028
0000069009600029
000006901170002a
000006901970002b
000006903f500027
000006b801600028
000006b809600029
000006b81170002a
000006b81970002b
000006e009600029
000006e01170002a
000006e01970002b
000007081170002a
000007081970002b
000007301970002b
0000078081a00030
0000078089b00031
0000078091c00032
0000078099d00033
000007a801a00030
000007a809b00031
000007a811c00032
000007a819d00033
000007a8a1e00034
000007d001a00030
000007d009b00031
000007d011c00032
000007d019d00033
000007d021e00034
000007d0a9f00035
000007f801a00030
000007f809b00031
000007f811c00032
000007f819d00033
000007f821e00034
000007f829f00035
000007f8b2000036
0000082009b00031
0000082011c00032
0000082019d00033
0000082021e00034
0000082029f00035
0000082032000036
00000820ba100037
0000082101a00030
0000082109b00031
0000082111c00032
0000082119d00033
0000084883a00038
0000084811c00032
0000084819d00033
0000084821e00034
0000084829f00035
0000084832000036
000008483a100037
0000084981a00030
0000084909b00031
0000084911c00032
0000084919d00033
0000084921e00034
0000087083a00038
000008708bb00039
0000087019d00033
0000087021e00034
0000087029f00035
0000087032000036
000008703a100037
0000087181a00030
0000087189b00031
0000087111c00032
0000087119d00033
0000087121e00034
0000087129f00035
0000089883a00038
000008988bb00039
0000089893c0003a
0000089821e00034
0000089829f00035
0000089832000036
000008983a100037
0000089981a00030
0000089989b00031
0000089991c00032
0000089919d00033
0000089921e00034
0000089929f00035
0000089932000036
000008c083a00038
000008c08bb00039
000008c093c0003a
000008c09bd0003b
000008c029f00035
000008c032000036
000008c03a100037
000008c189b00031
000008c191c00032
000008c199d00033
000008c121e00034
000008c129f00035
000008c132000036
000008c13a100037
000008c281a00030
000008c209b00031
000008c211c00032
000008c219d00033
000008e883a00038
000008e88bb00039
000008e893c0003a
000008e89bd0003b
000008e8a3e0003c
000008e832000036
000008e83a100037
000008e903a00038
000008e991c00032
000008e999d00033
000008e9a1e00034
000008e929f00035
000008e932000036
000008e93a100037
000008ea81a00030
000008ea89b00031
000008ea11c00032
000008ea19d00033
000008ea21e00034
0000091083a00038
000009108bb00039
0000091093c0003a
000009109bd0003b
00000910a3e0003c
00000910abf0003d
000009103a100037
0000091103a00038
000009110bb00039
0000091199d00033
00000911a1e00034
00000911a9f00035
0000091132000036
000009113a100037
0000091281a00030
0000091289b00031
0000091291c00032
0000091219d00033
0000091221e00034
0000091229f00035
0000093883a00038
000009388bb00039
0000093893c0003a
000009389bd0003b
00000938a3e0003c
00000938abf0003d
00000938b400003e
0000093903a00038
000009390bb00039
0000093913c0003a
00000939a1e00034
00000939a9f00035
00000939b2000036
000009393a100037
0000093a81a00030
0000093a89b00031
0000093a91c00032
0000093a99d00033
0000093a21e00034
0000093a29f00035
0000093a32000036
000009608bb00039
0000096093c0003a
000009609bd0003b
00000960a3e0003c
00000960abf0003d
00000960b400003e
00000960bc10003f
0000096183a00038
000009610bb00039
0000096113c0003a
000009611bd0003b
00000961a9f00035
00000961b2000036
00000961ba100037
0000096289b00031
0000096291c00032
0000096299d00033
00000962a1e00034
0000096229f00035
0000096232000036
000009623a100037
0000096381a00030
0000096309b00031
0000096311c00032
0000096319d00033
0000098885a00040
0000098893c0003a
000009889bd0003b
00000988a3e0003c
00000988abf0003d
00000988b400003e
00000988bc10003f
0000098983a00038
000009898bb00039
0000098913c0003a
000009891bd0003b
0000098923e0003c
00000989b2000036
00000989ba100037
0000098a03a00038
0000098a91c00032
0000098a99d00033
0000098aa1e00034
0000098aa9f00035
0000098a32000036
0000098a3a100037
0000098b81a00030
0000098b89b00031
0000098b11c00032
0000098b19d00033
0000098b21e00034
000009b085a00040
000009b08db00041
000009b09bd0003b
000009b0a3e0003c
000009b0abf0003d
000009b0b400003e
000009b0bc10003f
000009b183a00038
000009b18bb00039
000009b193c0003a
000009b11bd0003b
000009b123e0003c
000009b12bf0003d
000009b1ba100037
000009b203a00038
000009b20bb00039
000009b299d00033
000009b2a1e00034
000009b2a9f00035
000009b2b2000036
000009b23a100037
000009b381a00030
000009b389b00031
000009b391c00032
000009b319d00033
000009b321e00034
000009b329f00035
000009d885a00040
000009d88db00041
000009d895c00042
000009d8a3e0003c
000009d8abf0003d
000009d8b400003e
000009d8bc10003f
000009d983a00038
000009d98bb00039
000009d993c0003a
000009d99bd0003b
000009d923e0003c
000009d92bf0003d
000009d93400003e
000009da03a00038
000009da0bb00039
000009da13c0003a
000009daa1e00034
000009daa9f00035
000009dab2000036
000009daba100037
000009db81a00030
000009db89b00031
000009db91c00032
000009db99d00033
000009db21e00034
000009db29f00035
000009db32000036
00000a0085a00040
00000a008db00041
00000a0095c00042
00000a009dd00043
00000a00abf0003d
00000a00b400003e
00000a00bc10003f
00000a018bb00039
00000a0193c0003a
00000a019bd0003b
00000a01a3e0003c
00000a012bf0003d
00000a013400003e
00000a013c10003f
00000a0283a00038
00000a020bb00039
00000a0213c0003a
00000a021bd0003b
00000a02a9f00035
00000a02b2000036
00000a02ba100037
00000a0389b00031
00000a0391c00032
00000a0399d00033
00000a03a1e00034
00000a0329f00035
00000a0332000036
00000a033a100037
00000a0481a00030
00000a0409b00031
00000a0411c00032
00000a0419d00033
00000a2885a00040
00000a288db00041
00000a2895c00042
00000a289dd00043
00000a28a5e00044
00000a28b400003e
00000a28bc10003f
00000a2905a00040
00000a2993c0003a
00000a299bd0003b
00000a29a3e0003c
00000a29abf0003d
00000a293400003e
00000a293c10003f
00000a2a83a00038
00000a2a8bb00039
00000a2a13c0003a
00000a2a1bd0003b
00000a2a23e0003c
00000a2ab2000036
00000a2aba100037
00000a2b03a00038
00000a2b91c00032
00000a2b99d00033
00000a2ba1e00034
00000a2ba9f00035
00000a2b32000036
00000a2b3a100037
00000a2c81a00030
00000a2c89b00031
00000a2c11c00032
00000a2c19d00033
00000a2c21e00034
00000a5085a00040
00000a508db00041
00000a5095c00042
00000a509dd00043
00000a50a5e00044
00000a50adf00045
00000a50bc10003f
00000a5105a00040
00000a510db00041
00000a519bd0003b
00000a51a3e0003c
00000a51abf0003d
00000a51b400003e
00000a513c10003f
00000a5283a00038
00000a528bb00039
00000a5293c0003a
00000a521bd0003b
00000a5223e0003c
00000a522bf0003d
00000a52ba100037
00000a5303a00038
00000a530bb00039
00000a5399d00033
00000a53a1e00034
00000a53a9f00035
00000a53b2000036
00000a533a100037
00000a5481a00030
00000a5489b00031
00000a5491c00032
00000a5419d00033
00000a5421e00034
00000a5429f00035
00000a7885a00040
00000a788db00041
00000a7895c00042
00000a789dd00043
00000a78a5e00044
00000a78adf00045
00000a7905a00040
00000a790db00041
00000a7915c00042
00000a79a3e0003c
00000a79abf0003d
00000a79b400003e
00000a79bc10003f
00000a7a83a00038
00000a7a8bb00039
00000a7a93c0003a
00000a7a9bd0003b
00000a7a23e0003c
00000a7a2bf0003d
00000a7a3400003e
00000a7b03a00038
00000a7b0bb00039
00000a7b13c0003a
00000a7ba1e00034
00000a7ba9f00035
00000a7bb2000036
00000a7bba100037
00000a7c81a00030
00000a7c89b00031
00000a7c91c00032
00000a7c99d00033
00000a7c21e00034
00000a7c29f00035
00000a7c32000036
00000aa08db00041
00000aa095c00042
00000aa09dd00043
00000aa0a5e00044
00000aa0adf00045
00000aa185a00040
00000aa10db00041
00000aa115c00042
00000aa11dd00043
00000aa1abf0003d
00000aa1b400003e
00000aa1bc10003f
00000aa28bb00039
00000aa293c0003a
00000aa29bd0003b
00000aa2a3e0003c
00000aa22bf0003d
00000aa23400003e
00000aa23c10003f
00000aa383a00038
00000aa30bb00039
00000aa313c0003a
00000aa31bd0003b
00000aa3a9f00035
00000aa3b2000036
00000aa3ba100037
00000aa489b00031
00000aa491c00032
00000aa499d00033
00000aa4a1e00034
00000aa429f00035
00000aa432000036
00000aa43a100037
00000ac895c00042
00000ac89dd00043
00000ac8a5e00044
00000ac8adf00045
00000ac985a00040
00000ac98db00041
00000ac915c00042
00000ac91dd00043
00000ac925e00044
00000ac9b400003e
00000ac9bc10003f
00000aca05a00040
00000aca93c0003a
00000aca9bd0003b
00000acaa3e0003c
00000acaabf0003d
00000aca3400003e
00000aca3c10003f
00000acb83a00038
00000acb8bb00039
00000acb13c0003a
00000acb1bd0003b
00000acb23e0003c
00000acbb2000036
00000acbba100037
00000acc03a00038
00000acc91c00032
00000acc99d00033
00000acca1e00034
00000acca9f00035
00000acc32000036
00000acc3a100037
00000af09dd00043
00000af0a5e00044
00000af0adf00045
00000af185a00040
00000af18db00041
00000af195c00042
00000af11dd00043
00000af125e00044
00000af12df00045
00000af1bc10003f
00000af205a00040
00000af20db00041
00000af29bd0003b
00000af2a3e0003c
00000af2abf0003d
00000af2b400003e
00000af23c10003f
00000af383a00038
00000af38bb00039
00000af393c0003a
00000af31bd0003b
00000af323e0003c
00000af32bf0003d
00000af3ba100037
00000af403a00038
00000af40bb00039
00000af499d00033
00000af4a1e00034
00000af4a9f00035
00000af4b2000036
00000af43a100037
00000b18a5e00044
00000b18adf00045
00000b1985a00040
00000b198db00041
00000b1995c00042
00000b199dd00043
00000b1925e00044
00000b192df00045
00000b1a05a00040
00000b1a0db00041
00000b1a15c00042
00000b1aa3e0003c
00000b1aabf0003d
00000b1ab400003e
00000b1abc10003f
00000b1b83a00038
00000b1b8bb00039
00000b1b93c0003a
00000b1b9bd0003b
00000b1b23e0003c
00000b1b2bf0003d
00000b1b3400003e
00000b1c03a00038
00000b1c0bb00039
00000b1c13c0003a
00000b1ca1e00034
00000b1ca9f00035
00000b1cb2000036
00000b1cba100037
00000b40adf00045
00000b418db00041
00000b4195c00042
00000b419dd00043
00000b41a5e00044
00000b412df00045
00000b4285a00040
00000b420db00041
00000b4215c00042
00000b421dd00043
00000b42abf0003d
00000b42b400003e
00000b42bc10003f
00000b438bb00039
00000b4393c0003a
00000b439bd0003b
00000b43a3e0003c
00000b432bf0003d
00000b433400003e
00000b433c10003f
00000b4483a00038
00000b440bb00039
00000b4413c0003a
00000b441bd0003b
00000b44a9f00035
00000b44b2000036
00000b44ba100037
00000b6995c00042
00000b699dd00043
00000b69a5e00044
00000b69adf00045
00000b6a85a00040
00000b6a8db00041
00000b6a15c00042
00000b6a1dd00043
00000b6a25e00044
00000b6ab400003e
00000b6abc10003f
00000b6b05a00040
00000b6b93c0003a
00000b6b9bd0003b
00000b6ba3e0003c
00000b6babf0003d
00000b6b3400003e
00000b6b3c10003f
00000b6c83a00038
00000b6c8bb00039
00000b6c13c0003a
00000b6c1bd0003b
00000b6c23e0003c
00000b6cb2000036
00000b6cba100037
00000b919dd00043
00000b91a5e00044
00000b91adf00045
00000b9285a00040
00000b928db00041
00000b9295c00042
00000b921dd00043
00000b9225e00044
00000b922df00045
00000b92bc10003f
00000b9305a00040
00000b930db00041
00000b939bd0003b
00000b93a3e0003c
00000b93abf0003d
00000b93b400003e
00000b933c10003f
00000b9483a00038
00000b948bb00039
00000b9493c0003a
00000b941bd0003b
00000b9423e0003c
00000b942bf0003d
00000b94ba100037
00000bb9a5e00044
00000bb9adf00045
00000bba85a00040
00000bba8db00041
00000bba95c00042
00000bba9dd00043
00000bba25e00044
00000bba2df00045
00000bbb05a00040
00000bbb0db00041
00000bbb15c00042
00000bbba3e0003c
00000bbbabf0003d
00000bbb3400003e
00000bbbbc10003f
00000bbc83a00038
00000bbc8bb00039
00000bbc93c0003a
00000bbc9bd0003b
00000bbc23e0003c
00000bbc2bf0003d
00000bbc3400003e
00000be1adf00045
00000be28db00041
00000be295c00042
00000be29dd00043
00000be2a5e00044
00000be22df00045
00000be385a00040
00000be30db00041
00000be315c00042
00000be31dd00043
00000be3abf0003d
00000be33400003e
00000be33c10003f
00000be48bb00039
00000be493c0003a
00000be49bd0003b
00000be4a3e0003c
00000be42bf0003d
00000be43400003e
00000be43c10003f
00000c0a95c00042
00000c0a9dd00043
00000c0aa5e00044
00000c0aadf00045
00000c0b05a00040
00000c0b8db00041
00000c0b15c00042
00000c0b1dd00043
00000c0b25e00044
00000c0b3400003e
00000c0b3c10003f
00000c0c05a00040
00000c0c93c0003a
00000c0c9bd0003b
00000c0ca3e0003c
00000c0cabf0003d
00000c0c3400003e
00000c0c3c10003f
00000c329dd00043
00000c32a5e00044
00000c32adf00045
00000c3305a00040
00000c330db00041
00000c3395c00042
00000c331dd00043
00000c3325e00044
00000c332df00045
00000c333c10003f
00000c3405a00040
00000c340db00041
00000c349bd0003b
00000c34a3e0003c
00000c34abf0003d
00000c343400003e
00000c343c10003f
00000c5aa5e00044
00000c5aadf00045
00000c5b05a00040
00000c5b0db00041
00000c5b15c00042
00000c5b9dd00043
00000c5b25e00044
00000c5b2df00045
00000c5c05a00040
00000c5c0db00041
00000c5c15c00042
00000c5ca3e0003c
00000c5cabf0003d
00000c5c3400003e
00000c5c3c10003f
00000c82adf00045
00000c830db00041
00000c8315c00042
00000c831dd00043
00000c83a5e00044
00000c832df00045
00000c8405a00040
00000c840db00041
00000c8415c00042
00000c841dd00043
00000c84abf0003d
00000c843400003e
00000c843c10003f
00000cab15c00042
00000cab1dd00043
00000cab25e00044
00000cabadf00045
00000cac05a00040
00000cac0db00041
00000cac15c00042
00000cac1dd00043
00000cac25e00044
00000cac3400003e
00000cac3c10003f
00000cd31dd00043
00000cd325e00044
00000cd32df00045
00000cd405a00040
00000cd40db00041
00000cd415c00042
00000cd41dd00043
00000cd425e00044
00000cd42df00045
00000cd43c10003f
00000cfb25e00044
00000cfb2df00045
00000cfc05a00040
00000cfc0db00041
00000cfc15c00042
00000cfc1dd00043
00000cfc25e00044
00000cfc2df00045
00000d232df00045
00000d240db00041
00000d2415c00042
00000d241dd00043
00000d2425e00044
00000d242df00045
00000d4c15c00042
00000d4c1dd00043
00000d4c25e00044
00000d4c2df00045
00000d741dd00043
00000d7425e00044
00000d742df00045
00000d9c25e00044
00000d9c2df00045
00000dc42df00045
